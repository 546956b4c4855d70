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

FilterScenario::FilterScenario(int imu_words) : imu_words_(imu_words) {
  // camera 0 looks along body x, camera 1 along body y
  const float rotation[2][9] = {{0, -1, 0, 0, 0, -1, 1, 0, 0}, {1, 0, 0, 0, 0, -1, 0, 1, 0}};
  for (int camera = 0; camera < 2; camera++) {
    const float *r = rotation[camera];
    int base = SS_CAL + 8 * camera;
    write_word(static_cast<uint8_t>(base), float_pair(500.0f, 500.0f));
    write_word(static_cast<uint8_t>(base + 1), float_pair(640.0f, 512.0f));
    write_word(static_cast<uint8_t>(base + 2), float_pair(r[0], r[1]));
    write_word(static_cast<uint8_t>(base + 3), float_pair(r[2], r[3]));
    write_word(static_cast<uint8_t>(base + 4), float_pair(r[4], r[5]));
    write_word(static_cast<uint8_t>(base + 5), float_pair(r[6], r[7]));
    write_word(static_cast<uint8_t>(base + 6), float_pair(r[8], 0.05f * camera));
    write_word(static_cast<uint8_t>(base + 7), float_pair(0.0f, 0.0f));
  }
  write_float(CFG_S2, 0.5f);

  // landmarks, each staged and then requested
  const float landmark[4][3] = {{4.0f, 0.5f, 0.3f}, {5.0f, -0.8f, -0.2f}, {0.6f, 3.0f, 0.4f}, {-0.5f, 4.0f, -0.3f}};
  for (int l = 0; l < 4; l++) {
    write_word(static_cast<uint8_t>(SS_LMINIT), float_pair(landmark[l][0], landmark[l][1]));
    write_word(static_cast<uint8_t>(SS_LMINIT + 1), float_pair(landmark[l][2], 0.0f));
    FilterAction action;
    action.kind = FilterAction::REGISTER_WRITE;
    action.address = 0x15;
    action.data = static_cast<uint16_t>(0x8000 | kLandmarkIndex[l]);
    setup_.push_back(action);
  }
  FilterAction period;
  period.kind = FilterAction::REGISTER_WRITE;
  period.address = 0x16;
  period.data = 2;
  setup_.push_back(period);
}

void FilterScenario::write_word(uint8_t address, uint64_t data) {
  FilterAction action;
  action.kind = FilterAction::REGISTER_WRITE;
  action.address = 0x10;
  action.data = address;
  setup_.push_back(action);
  for (int k = 0; k < 4; k++) {
    action.address = static_cast<uint8_t>(0x11 + k);
    action.data = static_cast<uint16_t>(data >> (16 * k));
    setup_.push_back(action);
  }
}

void FilterScenario::write_float(int config_word, float value) {
  uint32_t bits = float_bits_of(value);
  FilterAction action;
  action.kind = FilterAction::REGISTER_WRITE;
  action.address = static_cast<uint8_t>(0x20 + 2 * config_word);
  action.data = static_cast<uint16_t>(bits);
  setup_.push_back(action);
  action.address++;
  action.data = static_cast<uint16_t>(bits >> 16);
  setup_.push_back(action);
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
  replies_.push_back(action);
}

FilterAction FilterScenario::next(std::deque<uint64_t> &commands) {
  while (!commands.empty()) {
    reply(commands.front());
    commands.pop_front();
  }
  if (setup_index_ < setup_.size()) {
    return setup_[setup_index_++];
  }
  if (!replies_.empty()) {
    FilterAction action = replies_.front();
    replies_.pop_front();
    return action;
  }
  // a spare slot and a stale generation, both dropped by the filter
  if (imu_sent_ == 4 && !odd_entries_sent_) {
    odd_entries_sent_ = true;
    FilterAction spare;
    spare.kind = FilterAction::MEASUREMENT;
    spare.entry.fill(0);
    set_bits(spare.entry, MEAS_SLOT_LSB, 7, 100);
    replies_.push_back(spare);
    FilterAction stale = spare;
    set_bits(stale.entry, MEAS_SLOT_LSB, 7, 1);
    set_bits(stale.entry, 36, 21, 5000);
    replies_.push_back(stale);
    FilterAction vision;
    vision.kind = FilterAction::VISION_RESET;
    replies_.push_back(vision);
    return next(commands);
  }

  // the last landmark is removed, so its views are retired at the next prediction round
  if (imu_sent_ == imu_words_ - 5 && !remove_sent_) {
    remove_sent_ = true;
    FilterAction remove;
    remove.kind = FilterAction::REGISTER_WRITE;
    remove.address = 0x15;
    remove.data = kLandmarkIndex[3];
    return remove;
  }

  // an fclk reset between IMU words, after which tracking starts again from the initial state and the
  // last IMU words arrive back to back, so that the IMU port stalls
  if (imu_sent_ == imu_words_ - 3 && !core_reset_sent_) {
    core_reset_sent_ = true;
    FilterAction reset;
    reset.kind = FilterAction::CORE_RESET;
    return reset;
  }
  if (imu_sent_ < imu_words_) {
    FilterAction action;
    action.kind = FilterAction::IMU_WORD;
    int16_t gyro[3] = {static_cast<int16_t>(3 * imu_sent_ - 4), 7, static_cast<int16_t>(-2 - imu_sent_)};
    int16_t accel[3] = {12, static_cast<int16_t>(-9 + imu_sent_), 20091};
    action.imu[0] = static_cast<uint16_t>(gyro[0]) | (static_cast<uint32_t>(static_cast<uint16_t>(gyro[1])) << 16);
    action.imu[1] = static_cast<uint16_t>(gyro[2]) | (static_cast<uint32_t>(static_cast<uint16_t>(accel[0])) << 16);
    action.imu[2] = static_cast<uint16_t>(accel[1]) | (static_cast<uint32_t>(static_cast<uint16_t>(accel[2])) << 16);
    action.imu[3] = time_;
    time_ += 1000;
    imu_sent_++;
    return action;
  }
  return FilterAction{};
}
