// Bit-exact model of the filter core: runs the sequencer's microcode ROM with the FP32 reference units
#ifndef LOBELIA_FILTER_MODEL_H
#define LOBELIA_FILTER_MODEL_H

#include <array>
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

  // Register port of space 2. Writes that the sequencer takes (window commits, landmark requests) are
  // carried out before the call returns, as the sequencer does when it is idle.
  void register_write(uint8_t address, uint16_t data);
  uint16_t register_read(uint8_t address) const;

  // One IMU word or one measurement-FIFO entry, in the order in which the filter takes them.
  void imu(const ImuWord &word);
  void measurement(const MeasurementEntry &entry);

  // A pclk reset: every slot empties and the cameras' frame numbers restart.
  void vision_reset();

  // outputs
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
  bool meas_pending_ = false;
  ImuWord imu_word_{};
  MeasurementEntry entry_{};

  // registers
  bool host_pending_ = false;
  uint8_t host_address_ = 0;
  uint64_t host_data_ = 0;
  uint8_t window_address_ = 0;
  std::array<uint16_t, 4> window_data_{};
  std::array<uint16_t, 16> config_low_{};
  std::array<uint16_t, 4> counters_{};
  uint16_t longest_update_ = 0;
  uint16_t poses_sent_ = 0;

  void run();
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
