// Whole-block model: pixel stream, vision side and filter on one timeline
#ifndef LOBELIA_BLOCK_MODEL_H
#define LOBELIA_BLOCK_MODEL_H

#include <string>
#include <vector>

#include "filter/filter_model.h"
#include "vision/vision_model.h"

struct TimedCommand {
  long cycle;  // pclk cycle: at the vision core's port, or the host's first ring write
  uint64_t entry;
};

struct TimedImu {
  long cycle;  // pclk cycle from which the IMU word is offered
  Bits word{128};
};

struct TimedMask {
  long cycle;  // pclk cycle: at the vision core's register, or the host's ring write
  int mask;
};

struct ReaderStall {
  long from;
  long to;
};

struct RingWrite {
  long cycle;  // pclk cycle from which it is sent; setup writes go before the stream
  bool timed;
  int space;
  int address;
  uint16_t data;
};

// Ring timing as the bench sees it, which the RTL does not fix exactly.
struct HostTiming {
  long command_latency;  // host command's first ring write to the filter taking the command
  long readback_cycles;  // status poll and sixteen reads of one held entry
};

// Filter registers of space 2 that the host mode uses.
namespace host_register {
constexpr int kCommandLow = 0x18;
constexpr int kCommandMiddle = 0x19;
constexpr int kCommandHigh = 0x1A;
constexpr int kMode = 0x1B;
constexpr int kStatus = 0x1C;
constexpr int kReadback = 0x40;
constexpr int kReadbackLast = 0x4F;
}  // namespace host_register

// Runs one scenario. Times are pclk cycles from the stream's first word; the
// filter's fclk cycles are converted at 1.111 / 0.986.
class BlockModel {
 public:
  BlockModel(const PixelStream& stream, int lanes);

  // a command driven straight into the vision core's command port
  void add_command(long cycle, uint64_t entry) { commands_.push_back({cycle, entry}); }
  // a command that the host issues through registers 0x18 to 0x1A
  void add_host_command(long cycle, uint64_t entry) { host_commands_.push_back({cycle, entry}); }
  void add_setup_write(int space, int address, uint16_t data) { setup_.push_back({0, false, space, address, data}); }
  // a camera enable mask that the host writes through the ring during the stream
  void add_mask_write(long cycle, int mask) { mask_writes_.push_back({cycle, mask}); }
  // a camera enable mask that reaches the vision core's register at the cycle
  void add_core_mask(long cycle, int mask) { core_masks_.push_back({cycle, mask}); }
  void add_imu(long cycle, const Bits& word) { imus_.push_back({cycle, word}); }
  void add_stall(long from, long to) { stalls_.push_back({from, to}); }

  // The vision side alone, with its measurement reader ready outside the
  // stalls.
  void run_vision();
  // The whole block, with the filter as the reader and the bench reading
  // back held entries outside the stalls.
  void run_block(const HostTiming& timing);

  const VisionModel& vision() const { return vision_; }
  FilterModel& filter() { return filter_; }
  // commands as the vision core takes them
  const std::vector<TimedCommand>& commands() const { return commands_; }
  const std::vector<TimedCommand>& host_commands() const { return host_commands_; }
  // mask writes as they reach the vision core
  const std::vector<TimedMask>& core_masks() const { return core_masks_; }
  const std::vector<TimedImu>& imus() const { return imus_; }
  const std::vector<ReaderStall>& stalls() const { return stalls_; }
  const std::vector<Bits>& poses() const { return poses_; }
  // entries that the bench reads back at 0x40 to 0x4F, in the model's order
  const std::vector<Bits>& readback() const { return readback_; }
  // every ring write, setup first, then the timed ones in cycle order
  std::vector<RingWrite> ring_writes() const;
  // pclk cycle at which the filter has taken its last input and is idle
  long finished() const { return finished_; }
  const std::vector<std::string>& ambiguities() const { return ambiguities_; }
  // IMU words that met a measurement at the idle filter, by index
  const std::vector<size_t>& imu_collisions() const { return imu_collisions_; }

  // Crossing latency of the measurement FIFO and the command FIFO.
  static constexpr long kCrossing = 16;
  static constexpr long kGuard = 64;

 private:
  bool stalled(long cycle) const;
  bool filter_takes(const Entry& entry);

  const PixelStream& stream_;
  VisionModel vision_;
  FilterModel filter_;
  bool host_mode_ = false;
  std::vector<RingWrite> setup_;
  std::vector<TimedCommand> commands_;
  std::vector<TimedCommand> host_commands_;
  std::vector<TimedMask> mask_writes_;
  std::vector<TimedMask> core_masks_;
  std::vector<TimedImu> imus_;
  std::vector<ReaderStall> stalls_;
  std::vector<Bits> poses_;
  std::vector<Bits> readback_;
  std::vector<std::string> ambiguities_;
  std::vector<size_t> imu_collisions_;
  long finished_ = 0;
};

#endif
