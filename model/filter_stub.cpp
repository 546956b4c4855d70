// Stand-in for the filter model until it is linked
#include "filter_stub.h"

namespace {

constexpr uint32_t kOne = 0x3F800000u;
constexpr uint64_t kPropagateCycles = 1200;
constexpr uint64_t kUpdateCycles = 2610;

}  // namespace

uint16_t FilterModel::register_read(uint8_t address) const {
  switch (address) {
    case 0x00:
      return updates_;
    case 0x03:
      return longest_update_;
    case 0x04:
      return poses_sent_;
    default: {
      auto it = registers_.find(address);
      return it == registers_.end() ? 0 : it->second;
    }
  }
}

void FilterModel::imu(const ImuWord& word) {
  PoseWord pose{};
  pose[0] = kOne;
  pose[7] = word[3];
  poses.push_back(pose);
  poses_sent_++;
  cycle_ += kPropagateCycles;
}

void FilterModel::measurement(const MeasurementEntry& entry) {
  bool captured = ((entry[7] >> (251 - 224)) & 3) == 1;
  if (captured) {
    cycle_ += 40;
    return;
  }
  for (int i = 0; i < 2; i++) {
    update_cycles.push_back(kUpdateCycles);
  }
  updates_ += 2;
  longest_update_ = uint16_t(kUpdateCycles);
  cycle_ += 2 * kUpdateCycles;
}
