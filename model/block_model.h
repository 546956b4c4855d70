// Whole-block model: pixel stream, vision side and filter on one timeline
#ifndef LOBELIA_BLOCK_MODEL_H
#define LOBELIA_BLOCK_MODEL_H

#include <string>
#include <vector>

// The build defines LOBELIA_FILTER_MODEL once the filter model's sources
// exist; until then the stand-in takes its place.
#ifdef LOBELIA_FILTER_MODEL
#include "filter/filter_model.h"
constexpr bool kFilterStandIn = false;
#else
#include "filter_stub.h"
constexpr bool kFilterStandIn = true;
#endif
#include "vision/vision_model.h"

struct TimedCommand {
  long cycle;  // pclk cycle at which the vision side takes it
  uint64_t entry;
};

struct TimedImu {
  long cycle;  // pclk cycle from which the IMU word is offered
  Bits word{128};
};

struct ReaderStall {
  long from;
  long to;
};

// Runs one scenario. Times are pclk cycles from the stream's first word; the
// filter's fclk cycles are converted at 1.111 / 0.986.
class BlockModel {
 public:
  BlockModel(const PixelStream& stream, int lanes);

  void add_command(long cycle, uint64_t entry) { commands_.push_back({cycle, entry}); }
  void add_imu(long cycle, const Bits& word) { imus_.push_back({cycle, word}); }
  void add_stall(long from, long to) { stalls_.push_back({from, to}); }

  // The vision side alone, with its measurement reader ready outside the
  // stalls.
  void run_vision();
  // The whole block, with the filter as the reader.
  void run_block();

  const VisionModel& vision() const { return vision_; }
  FilterModel& filter() { return filter_; }
  const std::vector<TimedCommand>& commands() const { return commands_; }
  const std::vector<TimedImu>& imus() const { return imus_; }
  const std::vector<ReaderStall>& stalls() const { return stalls_; }
  const std::vector<Bits>& poses() const { return poses_; }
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

  const PixelStream& stream_;
  VisionModel vision_;
  FilterModel filter_;
  std::vector<TimedCommand> commands_;
  std::vector<TimedImu> imus_;
  std::vector<ReaderStall> stalls_;
  std::vector<Bits> poses_;
  std::vector<std::string> ambiguities_;
  std::vector<size_t> imu_collisions_;
  long finished_ = 0;
};

#endif
