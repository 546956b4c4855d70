// Test scenario for the filter core: configuration, IMU words and replies to the filter's commands
#ifndef LOBELIA_FILTER_SCENARIO_H
#define LOBELIA_FILTER_SCENARIO_H

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

#include "filter_model.h"

struct FilterAction {
  enum Kind {
    REGISTER_WRITE,
    IMU_WORD,
    MEASUREMENT,
    DONE,
    VISION_RESET,
    CORE_RESET,
    REGISTER_READ,
    POSE_STALL,
    REGISTER_WRITE_BUSY
  };
  Kind kind = DONE;
  uint8_t address = 0;
  uint16_t data = 0;
  FilterModel::ImuWord imu{};
  FilterModel::MeasurementEntry entry{};
};

// A stationary rig with two cameras and a few landmarks ahead of them. Capture requests are answered
// with capture-complete entries and predictions with measurements offset by a fixed sub-pixel shift.
// Both cameras start a frame every other IMU word. Entries for the spare slots and for the host are
// read back. A register read carries no expected value; the bench takes it from the model.
class FilterScenario {
 public:
  FilterScenario(int imu_words, int stalled_imu_words);

  // The next action, given the commands that the filter has sent so far.
  FilterAction next(std::deque<uint64_t> &commands);

 private:
  std::vector<FilterAction> setup_;
  std::deque<FilterAction> replies_;
  size_t setup_index_ = 0;
  std::deque<FilterAction> events_;
  std::deque<FilterAction> busy_writes_;
  std::deque<FilterAction> deferred_;
  int imu_words_;
  int stalled_imu_words_;
  int imu_sent_ = 0;
  int stalled_sent_ = 0;
  int frame_[2] = {3, 3};
  bool stall_started_ = false;
  bool stall_ended_ = false;
  bool events_placed_ = false;
  bool core_reset_sent_ = false;
  bool remove_sent_ = false;
  int predictions_ = 0;
  uint32_t time_ = 1000;

  void write_word(uint8_t address, uint64_t data, std::vector<FilterAction> &list);
  void write_float(int config_word, float value);
  void read(uint8_t address, std::deque<FilterAction> &list);
  void read_back(std::deque<FilterAction> &list);
  void host_command(uint64_t command);
  void timed_events();
  FilterAction imu_word();
  void reply(uint64_t command);
};

#endif
