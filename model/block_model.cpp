// Whole-block model: pixel stream, vision side and filter on one timeline
#include "block_model.h"

#include <algorithm>
#include <cstdio>

namespace {

long fclk_to_pclk(long cycles) {
  return (cycles * 1111 + 985) / 986;
}

}  // namespace

BlockModel::BlockModel(const PixelStream& stream, int lanes) : stream_(stream), vision_(stream, lanes) {}

bool BlockModel::stalled(long cycle) const {
  for (const auto& stall : stalls_) {
    if (cycle >= stall.from && cycle < stall.to) {
      return true;
    }
  }
  return false;
}

void BlockModel::run_vision() {
  vision_.set_reader_always_ready(false);
  for (const auto& command : commands_) {
    vision_.command(command.cycle, command.entry);
  }
  long end = stream_.length() + 20000;
  for (long cycle = 0; cycle <= end; cycle += 4) {
    vision_.run_until(cycle);
    while (!stalled(cycle) && !vision_.fifo_empty() && vision_.fifo_head().cycle + kCrossing <= cycle) {
      vision_.pop(cycle);
    }
  }
}

void BlockModel::run_block() {
  vision_.set_reader_always_ready(false);
  for (const auto& command : commands_) {
    vision_.command(command.cycle, command.entry);
  }
  std::vector<TimedImu> pending(imus_);
  std::sort(pending.begin(), pending.end(), [](const TimedImu& x, const TimedImu& y) { return x.cycle < y.cycle; });
  size_t next_imu = 0;
  long free_at = 0;
  long end = stream_.length() + 20000;
  const long limit = 50000000;

  // run until the stream has ended and the filter has taken every input
  for (long cycle = 0; cycle <= limit; cycle += 4) {
    vision_.run_until(cycle);
    if (cycle > end && cycle >= free_at && next_imu == pending.size() && vision_.fifo_empty()) {
      finished_ = free_at;
      break;
    }
    if (cycle < free_at) {
      continue;
    }

    // the IMU word goes ahead of a waiting measurement
    bool imu_waiting = next_imu < pending.size() && pending[next_imu].cycle <= cycle;
    bool entry_waiting = !vision_.fifo_empty() && vision_.fifo_head().cycle + kCrossing <= cycle && !stalled(cycle);
    if (!imu_waiting && entry_waiting && next_imu < pending.size() && pending[next_imu].cycle <= cycle + kGuard) {
      char text[160];
      std::snprintf(text, sizeof text, "cycle %ld: an IMU word and a measurement reach the idle filter together", cycle);
      ambiguities_.push_back(text);
      imu_collisions_.push_back(next_imu);
    }

    uint64_t started = filter_.cycle();
    if (imu_waiting) {
      FilterModel::ImuWord word{};
      for (int i = 0; i < 4; i++) {
        word[size_t(i)] = uint32_t(pending[next_imu].word.get(32 * i, 32));
      }
      filter_.imu(word);
      next_imu++;
    } else if (entry_waiting) {
      Entry entry = vision_.pop(cycle);
      FilterModel::MeasurementEntry word{};
      for (int i = 0; i < 8; i++) {
        word[size_t(i)] = uint32_t(entry.word.get(32 * i, 32));
      }
      filter_.measurement(word);
    } else {
      continue;
    }
    free_at = cycle + fclk_to_pclk(long(filter_.cycle() - started));
    while (!filter_.poses.empty()) {
      Bits pose(256);
      for (int i = 0; i < 8; i++) {
        pose.set(32 * i, 32, filter_.poses.front()[size_t(i)]);
      }
      poses_.push_back(pose);
      filter_.poses.pop_front();
    }
    while (!filter_.commands.empty()) {
      vision_.command(free_at + kCrossing, filter_.commands.front());
      commands_.push_back({free_at + kCrossing, filter_.commands.front()});
      filter_.commands.pop_front();
    }
  }
  if (next_imu < pending.size()) {
    ambiguities_.push_back("the filter did not take every IMU word before the end of the run");
  }
}
