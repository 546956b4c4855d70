// Bit-exact model of the filter core: runs the sequencer's microcode ROM with the FP32 reference units
#ifndef LOBELIA_FILTER_MODEL_H
#define LOBELIA_FILTER_MODEL_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

class FilterModel {
 public:
  using ImuWord = std::array<uint32_t, 4>;
  using MeasurementEntry = std::array<uint32_t, 8>;
  using PoseWord = std::array<uint32_t, 8>;

  // Runs the reset program, as after an fclk reset.
  FilterModel();
  void reset();

  // Register port of space 2. Writes that the sequencer takes (window commits, landmark requests, host
  // commands) are carried out before the call returns, as the sequencer does when it is idle. Reading
  // 0x4F releases the read-back buffer, which lets a waiting entry in.
  void register_write(uint8_t address, uint16_t data);
  uint16_t register_read(uint8_t address);

  // One IMU word or one measurement-FIFO entry, in the order in which they reach the filter. Entries
  // queue as in the FIFO, and one that waits for the read-back buffer lets IMU words pass.
  void imu(const ImuWord &word);
  void measurement(const MeasurementEntry &entry);
  std::size_t entries_waiting() const { return entries_.size(); }

  // A pclk reset: every slot empties and the cameras' frame numbers restart.
  void vision_reset();

  // Outputs. The poses queue stands for the pose history and the port's two registers: a caller that
  // pops it takes a pose from the port, and a pose pushed into a full queue drops the oldest pose
  // that has not reached the port, as the RTL does.
  static constexpr std::size_t kPoseQueue = 65;
  static constexpr std::size_t kPosesInPort = 3;
  std::deque<PoseWord> poses;
  std::deque<uint64_t> commands;
  std::vector<uint64_t> update_cycles;

  uint64_t cycle() const { return cycle_; }

 private:
  // memories
  std::array<uint64_t, 256> state_{};
  std::array<uint64_t, 2048> cov_{};
  std::array<uint64_t, 4> pose_staging_{};

  // sequencer
  std::array<uint32_t, 32> reg_{};
  std::array<uint64_t, 32> ready_{};
  std::array<uint8_t, 8> index_{};
  std::array<int, 2> link_{};
  int link_depth_ = 0;
  int pc_ = 0;
  uint64_t cycle_ = 0;
  uint64_t next_issue_ = 0;
  std::array<uint64_t, 16> port_a_{};
  std::array<uint64_t, 16> port_b_{};
  uint64_t update_start_ = 0;

  // slot and landmark tables
  std::array<uint8_t, 96> generation_{};
  std::array<uint8_t, 96> template_{};
  std::array<uint8_t, 96> capture_{};
  std::array<uint8_t, 96> wait_{};
  std::array<uint8_t, 4> frame_{};
  uint32_t landmark_valid_ = 0;
  uint32_t landmark_init_ = 0;
  uint32_t landmark_remove_ = 0;
  int captures_ = 0;
  int pred_counter_ = 0;
  int pred_period_ = 8;
  bool pred_due_ = false;

  // ports
  bool imu_pending_ = false;
  ImuWord imu_word_{};
  MeasurementEntry entry_{};
  std::deque<MeasurementEntry> entries_;

  // registers
  bool host_pending_ = false;
  uint8_t host_address_ = 0;
  uint64_t host_data_ = 0;
  uint8_t window_address_ = 0;
  std::array<uint16_t, 4> window_data_{};
  std::array<uint16_t, 16> config_low_{};
  std::array<uint32_t, 16> config_value_{};
  std::array<uint16_t, 6> counters_{};
  uint16_t longest_update_ = 0;
  uint64_t poses_pushed_ = 0;
  uint64_t poses_dropped_ = 0;
  bool host_mode_ = false;
  bool host_command_pending_ = false;
  uint64_t host_command_ = 0;
  bool hold_full_ = false;
  MeasurementEntry held_{};

  void run();
  bool entry_hold() const;
  bool meas_pending() const;
  void execute(uint64_t word);
  bool condition(uint64_t word) const;
  void engine(int kind, int landmark, uint64_t start);
  void control(int op, int slot, int argument);
  uint32_t input_field(int field) const;
  int index_field(int field) const;
  uint64_t command_word(int kind, int slot, uint32_t top, uint32_t left) const;

  uint64_t cov_address(int i, int j, bool raw, int *half) const;
  uint32_t cov_read(int i, int j, bool raw) const;
  void cov_write(int i, int j, uint32_t value);
  uint32_t state_element(int address, int half) const;
  void set_state_element(int address, int half, uint32_t value);
  uint64_t measurement_bits(int lsb, int width) const;
};

#endif
