// Stand-in for the filter model until it is linked: same calls, fixed poses
#ifndef LOBELIA_FILTER_STUB_H
#define LOBELIA_FILTER_STUB_H

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <vector>

// The stand-in applies no mathematics and sends no commands. Each pose is the
// identity attitude at the origin with the IMU word's timestamp, and its
// cycle counts are the plan's figures.
class FilterModel {
 public:
  using ImuWord = std::array<uint32_t, 4>;
  using MeasurementEntry = std::array<uint32_t, 8>;
  using PoseWord = std::array<uint32_t, 8>;

  void register_write(uint8_t address, uint16_t data) { registers_[address] = data; }
  uint16_t register_read(uint8_t address) const;

  void imu(const ImuWord& word);
  void measurement(const MeasurementEntry& entry);
  void vision_reset() {}

  std::deque<PoseWord> poses;
  std::deque<uint64_t> commands;
  std::vector<uint64_t> update_cycles;

  uint64_t cycle() const { return cycle_; }

 private:
  std::map<int, uint16_t> registers_;
  uint64_t cycle_ = 0;
  uint16_t updates_ = 0;
  uint16_t poses_sent_ = 0;
  uint16_t longest_update_ = 0;
};

#endif
