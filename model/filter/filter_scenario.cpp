// Test scenario for the filter core
#include "filter_scenario.h"

#include <cstring>

#include "filter_isa.h"

using namespace filter_isa;

namespace {

// two landmarks at each end of the state vector, so the last covariance rows are exercised
const int kLandmarkIndex[4] = {0, 1, 22, 23};

uint32_t float_bits_of(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

FilterAction register_action(FilterAction::Kind kind, int address, int data = 0) {
  FilterAction action;
  action.kind = kind;
  action.address = static_cast<uint8_t>(address);
  action.data = static_cast<uint16_t>(data);
  return action;
}

uint64_t float_pair(float lo, float hi) {
  return (static_cast<uint64_t>(float_bits_of(hi)) << 32) | float_bits_of(lo);
}

void set_bits(FilterModel::MeasurementEntry &entry, int lsb, int width, uint64_t value) {
  for (int k = 0; k < width; k++) {
    int bit = lsb + k;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> k) & 1) {
      entry[bit / 32] |= mask;
    } else {
      entry[bit / 32] &= ~mask;
    }
  }
}

}  // namespace

FilterScenario::FilterScenario(int imu_words, int stalled_imu_words)
    : imu_words_(imu_words), stalled_imu_words_(stalled_imu_words) {
  // camera 0 looks along body x, camera 1 along body y
  const float rotation[2][9] = {{0, -1, 0, 0, 0, -1, 1, 0, 0}, {1, 0, 0, 0, 0, -1, 0, 1, 0}};
  for (int camera = 0; camera < 2; camera++) {
    const float *r = rotation[camera];
    int base = SS_CAL + 8 * camera;
    write_word(static_cast<uint8_t>(base), float_pair(500.0f, 500.0f), setup_);
    write_word(static_cast<uint8_t>(base + 1), float_pair(640.0f, 512.0f), setup_);
    write_word(static_cast<uint8_t>(base + 2), float_pair(r[0], r[1]), setup_);
    write_word(static_cast<uint8_t>(base + 3), float_pair(r[2], r[3]), setup_);
    write_word(static_cast<uint8_t>(base + 4), float_pair(r[4], r[5]), setup_);
    write_word(static_cast<uint8_t>(base + 5), float_pair(r[6], r[7]), setup_);
    write_word(static_cast<uint8_t>(base + 6), float_pair(r[8], 0.05f * camera), setup_);
    write_word(static_cast<uint8_t>(base + 7), float_pair(0.0f, 0.0f), setup_);
  }
  write_float(CFG_S2, 0.5f);

  // committed values read back, and a staged low half that must not show
  setup_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x20 + 2 * CFG_GRAVITY, 0x1234));
  for (int address = 0x20; address < 0x20 + 2 * CFG_WORDS; address++) {
    setup_.push_back(register_action(FilterAction::REGISTER_READ, address));
  }

  // landmarks, each staged and then requested
  const float landmark[4][3] = {{4.0f, 0.5f, 0.3f}, {5.0f, -0.8f, -0.2f}, {0.6f, 3.0f, 0.4f}, {-0.5f, 4.0f, -0.3f}};
  for (int l = 0; l < 4; l++) {
    write_word(static_cast<uint8_t>(SS_LMINIT), float_pair(landmark[l][0], landmark[l][1]), setup_);
    write_word(static_cast<uint8_t>(SS_LMINIT + 1), float_pair(landmark[l][2], 0.0f), setup_);
    setup_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x15, 0x8000 | kLandmarkIndex[l]));
  }
  setup_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x16, 2));
}

void FilterScenario::write_word(uint8_t address, uint64_t data, std::vector<FilterAction> &list) {
  list.push_back(register_action(FilterAction::REGISTER_WRITE, 0x10, address));
  for (int k = 0; k < 4; k++) {
    list.push_back(register_action(FilterAction::REGISTER_WRITE, 0x11 + k, static_cast<uint16_t>(data >> (16 * k))));
  }
}

void FilterScenario::write_float(int config_word, float value) {
  uint32_t bits = float_bits_of(value);
  setup_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x20 + 2 * config_word, bits & 0xFFFF));
  setup_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x21 + 2 * config_word, bits >> 16));
}

void FilterScenario::read(uint8_t address, std::deque<FilterAction> &list) {
  list.push_back(register_action(FilterAction::REGISTER_READ, address));
}

// the read-back status and all sixteen words, the last one releasing the buffer
void FilterScenario::read_back(std::deque<FilterAction> &list) {
  read(0x1C, list);
  for (int address = 0x40; address <= 0x4F; address++) {
    read(static_cast<uint8_t>(address), list);
  }
  read(0x1C, list);
}

void FilterScenario::host_command(uint64_t command) {
  for (int k = 0; k < 3; k++) {
    events_.push_back(
        register_action(FilterAction::REGISTER_WRITE, 0x18 + k, static_cast<uint16_t>(command >> (16 * k))));
  }
  read(0x1C, events_);
}

// capture requests come back as captured templates, predictions as measurements
void FilterScenario::reply(uint64_t command) {
  int kind = static_cast<int>(command & 3);
  if (kind == CMD_RETIRE) {
    return;
  }
  FilterAction action;
  action.kind = FilterAction::MEASUREMENT;
  action.entry.fill(0);
  uint64_t prediction = (command >> 9) & ((1ull << 36) - 1);
  int slot = static_cast<int>((command >> 2) & 0x7F);
  set_bits(action.entry, 0, 36, prediction);
  set_bits(action.entry, 36, 21, 5000);
  set_bits(action.entry, 57, 22, static_cast<uint64_t>(-1200) & 0x3FFFFF);
  set_bits(action.entry, 79, 21, 4000);
  set_bits(action.entry, 100, 32, time_);
  predictions_++;
  if (kind == CMD_PREDICT && predictions_ % 5 == 3) {
    // no gradient across the column: only the row update runs
    set_bits(action.entry, 36, 21, 0);
    set_bits(action.entry, 57, 22, 0);
  } else if (kind == CMD_PREDICT && predictions_ % 5 == 4) {
    // gradients along one diagonal: the row's information is below the threshold
    set_bits(action.entry, 36, 21, 4000);
    set_bits(action.entry, 57, 22, 3999);
    set_bits(action.entry, 79, 21, 4000);
  } else if (kind == CMD_CAPTURE && predictions_ % 7 == 6) {
    // the window left the image: a zero template
    set_bits(action.entry, 36, 21, 0);
    set_bits(action.entry, 57, 22, 0);
    set_bits(action.entry, 79, 21, 0);
  }
  if (kind == CMD_PREDICT) {
    // shift of (0.4, -0.25) pixel: S = -4 M d
    int64_t rgx = -4 * (5000 * 4 / 10 + (-1200) * (-1) / 4);
    int64_t rgy = -4 * ((-1200) * 4 / 10 + 4000 * (-1) / 4);
    set_bits(action.entry, 132, 28, static_cast<uint64_t>(rgx) & 0xFFFFFFF);
    set_bits(action.entry, 160, 28, static_cast<uint64_t>(rgy) & 0xFFFFFFF);
    set_bits(action.entry, 188, 28, 40);
    set_bits(action.entry, 216, 28, 900);
  }
  set_bits(action.entry, MEAS_SLOT_LSB, 7, static_cast<uint64_t>(slot));
  set_bits(action.entry, MEAS_KIND_LSB, 2, kind == CMD_CAPTURE ? 1 : 0);

  // captures requested by the ninth IMU word's round complete while the host has taken over
  if (kind == CMD_CAPTURE && imu_sent_ == 9) {
    deferred_.push_back(action);
    return;
  }
  replies_.push_back(action);
  if (slot >= FIRST_SPARE_SLOT) {
    read_back(replies_);
  }
}

// events placed between IMU words
void FilterScenario::timed_events() {
  // both cameras start a frame every other IMU word
  if (imu_sent_ % 2 == 0) {
    for (int camera = 0; camera < 2; camera++) {
      frame_[camera] = (frame_[camera] + 1) & 3;
      FilterAction start;
      start.kind = FilterAction::MEASUREMENT;
      start.entry.fill(0);
      set_bits(start.entry, 0, 2, static_cast<uint64_t>(camera));
      set_bits(start.entry, 2, 2, static_cast<uint64_t>(frame_[camera]));
      set_bits(start.entry, 100, 32, time_ + 17 * camera);
      set_bits(start.entry, MEAS_KIND_LSB, 2, MEAS_KIND_FRAME);
      events_.push_back(start);
    }
  }

  FilterAction entry;
  entry.kind = FilterAction::MEASUREMENT;
  entry.entry.fill(0);
  if (imu_sent_ == 2) {
    // a capture request for a spare slot, and one for a tracked slot that is ignored
    host_command(CMD_CAPTURE | (100u << 2) | (static_cast<uint64_t>(1 | (1 << 2) | (200 << 5) | (300 << 15)) << 9));
    host_command(CMD_CAPTURE | (5u << 2));

    // a capture complete that nobody asked for
    FilterAction unrequested = entry;
    set_bits(unrequested.entry, MEAS_SLOT_LSB, 7, 2);
    set_bits(unrequested.entry, MEAS_KIND_LSB, 2, MEAS_KIND_CAPTURED);
    set_bits(unrequested.entry, 36, 21, 3000);
    events_.push_back(unrequested);
  }
  if (imu_sent_ == 4) {
    // a spare slot's measurement held for the host, a stale generation, then a vision reset
    FilterAction spare = entry;
    set_bits(spare.entry, MEAS_SLOT_LSB, 7, 100);
    set_bits(spare.entry, 36, 21, 777);
    events_.push_back(spare);
    read_back(events_);
    FilterAction stale = entry;
    set_bits(stale.entry, MEAS_SLOT_LSB, 7, 1);
    set_bits(stale.entry, 36, 21, 5000);
    events_.push_back(stale);
    events_.push_back(register_action(FilterAction::VISION_RESET, 0));
  }
  if (imu_sent_ == 6) {
    // host mode: two entries, the second waits until the first is read back; a host command for a
    // tracked slot goes out, and the IMU word runs without a prediction round
    events_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x1B, 1));
    FilterAction first = entry;
    set_bits(first.entry, MEAS_SLOT_LSB, 7, 0);
    set_bits(first.entry, 132, 28, 0x1234567);
    events_.push_back(first);
    FilterAction second = entry;
    set_bits(second.entry, MEAS_SLOT_LSB, 7, 9);
    set_bits(second.entry, MEAS_KIND_LSB, 2, 3);
    set_bits(second.entry, 216, 28, 0xABCDEF0);
    events_.push_back(second);
    read_back(events_);
    read_back(events_);
    host_command(CMD_RETIRE | (6u << 2));
  }
  if (imu_sent_ == 7) {
    events_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x1B, 0));
  }
  if (imu_sent_ == 9) {
    // the filter's own capture completes go to the host, and the filter asks again later
    events_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x1B, 1));
    while (!deferred_.empty()) {
      events_.push_back(deferred_.front());
      deferred_.pop_front();
      read_back(events_);
    }
    events_.push_back(register_action(FilterAction::REGISTER_WRITE, 0x1B, 0));
  }
}

FilterAction FilterScenario::imu_word() {
  FilterAction action;
  action.kind = FilterAction::IMU_WORD;
  int16_t gyro[3] = {static_cast<int16_t>(3 * imu_sent_ - 4), 7, static_cast<int16_t>(-2 - imu_sent_)};
  int16_t accel[3] = {12, static_cast<int16_t>(-9 + imu_sent_), 20091};
  action.imu[0] = static_cast<uint16_t>(gyro[0]) | (static_cast<uint32_t>(static_cast<uint16_t>(gyro[1])) << 16);
  action.imu[1] = static_cast<uint16_t>(gyro[2]) | (static_cast<uint32_t>(static_cast<uint16_t>(accel[0])) << 16);
  action.imu[2] = static_cast<uint16_t>(accel[1]) | (static_cast<uint32_t>(static_cast<uint16_t>(accel[2])) << 16);
  action.imu[3] = time_;
  time_ += 1000;
  return action;
}

FilterAction FilterScenario::next(std::deque<uint64_t> &commands) {
  while (!commands.empty()) {
    reply(commands.front());
    commands.pop_front();
  }
  if (setup_index_ < setup_.size()) {
    return setup_[setup_index_++];
  }

  // Writes while a program runs come straight after its IMU word, so that no entry is waiting when
  // the sequencer takes them.
  if (!busy_writes_.empty()) {
    FilterAction action = busy_writes_.front();
    busy_writes_.pop_front();
    return action;
  }
  if (!replies_.empty()) {
    FilterAction action = replies_.front();
    replies_.pop_front();
    return action;
  }
  if (!events_.empty()) {
    FilterAction action = events_.front();
    events_.pop_front();
    return action;
  }

  // the last landmark is removed, so its views are retired at the next prediction round
  if (imu_sent_ == imu_words_ - 5 && !remove_sent_) {
    remove_sent_ = true;
    return register_action(FilterAction::REGISTER_WRITE, 0x15, kLandmarkIndex[3]);
  }

  // an fclk reset between IMU words, after which tracking starts again from the initial state and the
  // last IMU words arrive back to back, so that the IMU port stalls
  if (imu_sent_ == imu_words_ - 3 && !core_reset_sent_) {
    core_reset_sent_ = true;
    return register_action(FilterAction::CORE_RESET, 0);
  }
  if (imu_sent_ < imu_words_) {
    if (!events_placed_) {
      events_placed_ = true;
      timed_events();
      if (!events_.empty()) {
        return next(commands);
      }
    }
    events_placed_ = false;
    FilterAction action = imu_word();
    imu_sent_++;

    // a window write to the gyro noise while this word's program runs
    if (imu_sent_ == 4) {
      std::vector<FilterAction> writes;
      write_word(static_cast<uint8_t>(SS_CFG + CFG_GYRO_NOISE), float_bits_of(4.0e-6f), writes);
      for (FilterAction &write : writes) {
        write.kind = FilterAction::REGISTER_WRITE_BUSY;
        busy_writes_.push_back(write);
      }
    }
    return action;
  }

  // the pose port stalls for longer than the pose history holds, then drains
  if (stalled_sent_ < stalled_imu_words_) {
    if (!stall_started_) {
      stall_started_ = true;
      return register_action(FilterAction::POSE_STALL, 0, 1);
    }
    FilterAction action = imu_word();
    stalled_sent_++;
    return action;
  }
  if (stall_started_ && !stall_ended_) {
    stall_ended_ = true;
    return register_action(FilterAction::POSE_STALL, 0, 0);
  }
  return FilterAction{};
}
