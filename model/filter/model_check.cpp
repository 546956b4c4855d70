// Runs the test scenario on the filter model alone and prints what the filter produced
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "filter_model.h"
#include "filter_scenario.h"

namespace {

float as_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

}  // namespace

int main(int argc, char **argv) {
  int imu_words = argc > 1 ? std::atoi(argv[1]) : 8;
  int stalled_imu_words = argc > 2 ? std::atoi(argv[2]) : 0;
  FilterModel model;
  FilterScenario scenario(imu_words, stalled_imu_words);
  bool stalled = false;
  std::deque<uint64_t> commands;
  int measurements = 0;
  for (;;) {
    FilterAction action = scenario.next(commands);
    if (action.kind == FilterAction::DONE) {
      break;
    }
    uint64_t before = model.cycle();
    if (action.kind == FilterAction::REGISTER_WRITE || action.kind == FilterAction::REGISTER_WRITE_BUSY) {
      model.register_write(action.address, action.data);
    } else if (action.kind == FilterAction::REGISTER_READ) {
      std::printf("read %02x %04x\n", action.address, model.register_read(action.address));
    } else if (action.kind == FilterAction::POSE_STALL) {
      stalled = action.data != 0;
    } else if (action.kind == FilterAction::IMU_WORD) {
      model.imu(action.imu);
      std::printf("imu  cycles %llu\n", static_cast<unsigned long long>(model.cycle() - before));
    } else if (action.kind == FilterAction::VISION_RESET) {
      model.vision_reset();
      std::printf("vision reset\n");
    } else if (action.kind == FilterAction::CORE_RESET) {
      std::printf("before the fclk reset: updates %u stale %u skipped %u discarded %u longest %u\n",
                  model.register_read(0), model.register_read(1), model.register_read(2), model.register_read(6),
                  model.register_read(3));
      model.reset();
      std::printf("fclk reset\n");
    } else {
      model.measurement(action.entry);
      measurements++;
      std::printf("meas slot %u kind %u cycles %llu\n", (action.entry[7] >> 20) & 0x7F, (action.entry[7] >> 27) & 3,
                  static_cast<unsigned long long>(model.cycle() - before));
    }
    while (!model.commands.empty()) {
      uint64_t command = model.commands.front();
      model.commands.pop_front();
      std::printf("cmd  %016llx kind %d slot %d top %d left %d\n", static_cast<unsigned long long>(command),
                  static_cast<int>(command & 3), static_cast<int>((command >> 2) & 0x7F),
                  static_cast<int>((command >> 14) & 0x3FF), static_cast<int>((command >> 24) & 0x7FF));
      commands.push_back(command);
    }
    while (!stalled && !model.poses.empty()) {
      auto pose = model.poses.front();
      model.poses.pop_front();
      std::printf("pose q %.6f %.6f %.6f %.6f p %.6f %.6f %.6f t %u\n", as_float(pose[0]), as_float(pose[1]),
                  as_float(pose[2]), as_float(pose[3]), as_float(pose[4]), as_float(pose[5]), as_float(pose[6]),
                  pose[7]);
    }
  }
  for (uint64_t cycles : model.update_cycles) {
    std::printf("update cycles %llu\n", static_cast<unsigned long long>(cycles));
  }
  std::printf("updates %u stale %u skipped %u discarded %u longest %u measurements %d\n", model.register_read(0),
              model.register_read(1), model.register_read(2), model.register_read(6), model.register_read(3),
              measurements);
  std::printf("poses sent %u dropped %u unrequested captures %u ignored host commands %u\n", model.register_read(4),
              model.register_read(5), model.register_read(0x0A), model.register_read(0x0B));
  return 0;
}
