// Whole-block model: pixel stream, vision side and filter on one timeline
#include "block_model.h"

#include <algorithm>
#include <cstdio>

namespace {

long fclk_to_pclk(long cycles) {
  return (cycles * 1111 + 985) / 986;
}

constexpr int kSpaceVision = 1;
constexpr int kSpaceFilter = 2;
constexpr int kCameraMask = 0x10;
constexpr int kFirstSpareSlot = 96;
constexpr uint64_t kHostCommandMask = (uint64_t(1) << 45) - 1;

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

std::vector<RingWrite> BlockModel::ring_writes() const {
  std::vector<RingWrite> timed;
  for (const auto& command : host_commands_) {
    uint64_t entry = command.entry & kHostCommandMask;
    timed.push_back({command.cycle, true, kSpaceFilter, host_register::kCommandLow, uint16_t(entry)});
    timed.push_back({command.cycle, true, kSpaceFilter, host_register::kCommandMiddle, uint16_t(entry >> 16)});
    timed.push_back({command.cycle, true, kSpaceFilter, host_register::kCommandHigh, uint16_t(entry >> 32)});
  }
  for (const auto& write : mask_writes_) {
    timed.push_back({write.cycle, true, kSpaceVision, kCameraMask, uint16_t(write.mask)});
  }
  std::stable_sort(timed.begin(), timed.end(), [](const RingWrite& x, const RingWrite& y) { return x.cycle < y.cycle; });
  std::vector<RingWrite> writes(setup_);
  writes.insert(writes.end(), timed.begin(), timed.end());
  return writes;
}

// The filter pops the FIFO's head only when it can take it at once: in host
// mode an entry for the read-back buffer waits at the head while the buffer
// is full, so the FIFO keeps its place.
bool BlockModel::filter_takes(const Entry& entry) {
  if (entry.kind == layout::kEntryFrameStart) {
    return true;
  }
  bool held = host_mode_ || entry.slot >= kFirstSpareSlot;
  return !held || (filter_.register_read(host_register::kStatus) & 1) == 0;
}

void BlockModel::run_vision() {
  vision_.set_reader_always_ready(false);
  for (const auto& command : commands_) {
    vision_.command(command.cycle, command.entry);
  }
  for (const auto& mask : core_masks_) {
    vision_.camera_mask(mask.cycle, mask.mask);
  }
  long end = stream_.length() + 20000;
  for (long cycle = 0; cycle <= end; cycle += 4) {
    vision_.run_until(cycle);
    while (!stalled(cycle) && !vision_.fifo_empty() && vision_.fifo_head().cycle + kCrossing <= cycle) {
      vision_.pop(cycle);
    }
  }
}

void BlockModel::run_block(const HostTiming& timing) {
  vision_.set_reader_always_ready(false);
  for (const auto& command : commands_) {
    vision_.command(command.cycle, command.entry);
  }
  // A mask write is a single ring write, so the three ring timings bracket its arrival.
  core_masks_.clear();
  for (const auto& write : mask_writes_) {
    core_masks_.push_back({write.cycle + timing.command_latency, write.mask});
    vision_.camera_mask(write.cycle + timing.command_latency, write.mask);
  }
  for (const auto& write : setup_) {
    if (write.space == kSpaceVision && write.address == kCameraMask) {
      core_masks_.push_back({0, write.data});
      vision_.camera_mask(0, write.data);
    }
    if (write.space != kSpaceFilter) {
      continue;
    }
    filter_.register_write(uint8_t(write.address), write.data);
    if (write.address == host_register::kMode) {
      host_mode_ = (write.data & 1) != 0;
    }
  }
  std::vector<TimedImu> pending(imus_);
  std::sort(pending.begin(), pending.end(), [](const TimedImu& x, const TimedImu& y) { return x.cycle < y.cycle; });
  std::vector<TimedCommand> host(host_commands_);
  std::stable_sort(host.begin(), host.end(), [](const TimedCommand& x, const TimedCommand& y) { return x.cycle < y.cycle; });
  size_t next_imu = 0;
  size_t next_host = 0;
  long free_at = 0;
  long read_done = -1;
  long end = stream_.length() + 20000;
  const long limit = 50000000;

  for (long cycle = 0; cycle <= limit; cycle += 4) {
    vision_.run_until(cycle);

    // bench read-back: a read that has begun is finished even inside a stall
    bool held = (filter_.register_read(host_register::kStatus) & 1) != 0;
    if (held && read_done < 0 && !stalled(cycle)) {
      read_done = cycle + timing.readback_cycles;
    }
    if (read_done >= 0 && cycle >= read_done) {
      Bits entry(256);
      for (int word = 0; word < 16; word++) {
        entry.set(16 * word, 16, filter_.register_read(uint8_t(host_register::kReadback + word)));
      }
      readback_.push_back(entry);
      read_done = -1;
      held = false;
    }

    // run until the stream has ended and the filter has taken every input
    bool inputs_left = next_imu < pending.size() || next_host < host.size() || !vision_.fifo_empty();
    if (cycle > end && cycle >= free_at && !inputs_left && !held && read_done < 0) {
      finished_ = free_at;
      break;
    }
    if (cycle < free_at) {
      continue;
    }

    // host commands, then the IMU word, ahead of a waiting measurement
    bool host_waiting = next_host < host.size() && host[next_host].cycle + timing.command_latency <= cycle;
    bool imu_waiting = next_imu < pending.size() && pending[next_imu].cycle <= cycle;
    bool entry_waiting = !vision_.fifo_empty() && vision_.fifo_head().cycle + kCrossing <= cycle &&
                         filter_takes(vision_.fifo_head());
    if (!host_waiting && !imu_waiting && entry_waiting && next_imu < pending.size() && pending[next_imu].cycle <= cycle + kGuard) {
      char text[160];
      std::snprintf(text, sizeof text, "cycle %ld: an IMU word and a measurement reach the idle filter together", cycle);
      ambiguities_.push_back(text);
      imu_collisions_.push_back(next_imu);
    }

    uint64_t started = filter_.cycle();
    if (host_waiting) {
      uint64_t entry = host[next_host].entry & kHostCommandMask;
      filter_.register_write(host_register::kCommandLow, uint16_t(entry));
      filter_.register_write(host_register::kCommandMiddle, uint16_t(entry >> 16));
      filter_.register_write(host_register::kCommandHigh, uint16_t(entry >> 32));
      next_host++;
    } else if (imu_waiting) {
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

    // the bench holds pose_ready high, so every pose leaves the port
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
  if (next_host < host.size()) {
    ambiguities_.push_back("the filter did not take every host command before the end of the run");
  }
}
