// Convergence check of the filter model: a yaw error is removed by patch measurements of fixed landmarks
#include <cmath>
#include <cstdio>
#include <cstring>
#include <deque>

#include "filter_isa.h"
#include "filter_model.h"

using namespace filter_isa;

namespace {

uint32_t bits_of(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

float float_of(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

void write_word(FilterModel &model, int address, float lo, float hi) {
  uint64_t data = (static_cast<uint64_t>(bits_of(hi)) << 32) | bits_of(lo);
  model.register_write(0x10, static_cast<uint16_t>(address));
  for (int k = 0; k < 4; k++) {
    model.register_write(static_cast<uint8_t>(0x11 + k), static_cast<uint16_t>(data >> (16 * k)));
  }
}

void set_bits(FilterModel::MeasurementEntry &entry, int lsb, int width, uint64_t value) {
  for (int k = 0; k < width; k++) {
    int bit = lsb + k;
    uint32_t mask = 1u << (bit % 32);
    entry[bit / 32] = ((value >> k) & 1) ? (entry[bit / 32] | mask) : (entry[bit / 32] & ~mask);
  }
}

const float kLandmark[3][3] = {{4.0f, 0.5f, 0.3f}, {5.0f, -0.8f, -0.2f}, {3.0f, 0.2f, -0.6f}};

}  // namespace

int main() {
  FilterModel model;

  // camera 0 along body x; landmarks known to a millimetre
  write_word(model, SS_CAL, 500.0f, 500.0f);
  write_word(model, SS_CAL + 1, 640.0f, 512.0f);
  write_word(model, SS_CAL + 2, 0.0f, -1.0f);
  write_word(model, SS_CAL + 3, 0.0f, 0.0f);
  write_word(model, SS_CAL + 4, 0.0f, -1.0f);
  write_word(model, SS_CAL + 5, 1.0f, 0.0f);
  write_word(model, SS_CAL + 6, 0.0f, 0.0f);
  write_word(model, SS_CAL + 7, 0.0f, 0.0f);
  write_word(model, SS_CFG + CFG_LM_VARIANCE, 1.0e-6f, 0.0f);
  for (int l = 0; l < 3; l++) {
    write_word(model, SS_LMINIT, kLandmark[l][0], kLandmark[l][1]);
    write_word(model, SS_LMINIT + 1, kLandmark[l][2], 0.0f);
    model.register_write(0x15, static_cast<uint16_t>(0x8000 | l));
  }
  model.register_write(0x16, 1);

  // start with 10 mrad of yaw; the rig does not move
  const float yaw = 0.010f;
  write_word(model, SS_QUAT, std::cos(yaw / 2), 0.0f);
  write_word(model, SS_QUAT + 1, 0.0f, std::sin(yaw / 2));
  float first_yaw = 0.0f;
  float last_yaw = 0.0f;
  for (int step = 0; step < 40; step++) {
    FilterModel::ImuWord word = {0u, 0u, static_cast<uint32_t>(20091) << 16, static_cast<uint32_t>(1000 * step)};
    model.imu(word);
    while (!model.poses.empty()) {
      last_yaw = 2.0f * float_of(model.poses.front()[3]);
      if (step == 0) {
        first_yaw = last_yaw;
      }
      model.poses.pop_front();
    }

    // answer captures with a template and predictions with the true offset of the patch
    std::deque<uint64_t> commands;
    commands.swap(model.commands);
    for (uint64_t command : commands) {
      int kind = static_cast<int>(command & 3);
      int slot = static_cast<int>((command >> 2) & 0x7F);
      int top = static_cast<int>((command >> 14) & 0x3FF);
      int left = static_cast<int>((command >> 24) & 0x7FF);
      const float *p = kLandmark[slot >> 2];
      float u = 640.0f - 500.0f * p[1] / p[0];
      float v = 512.0f - 500.0f * p[2] / p[0];
      double dc = u - (left + 3.5);
      double dr = v - (top + 3.5);
      const int a = 6000;
      const int b = 900;
      const int c = 5000;
      FilterModel::MeasurementEntry entry{};
      set_bits(entry, 0, 36, (command >> 9) & ((1ull << 36) - 1));
      set_bits(entry, 36, 21, a);
      set_bits(entry, 57, 22, static_cast<uint64_t>(b));
      set_bits(entry, 79, 21, c);
      if (kind == CMD_PREDICT) {
        int64_t rgx = std::llround(-4.0 * (a * dc + b * dr));
        int64_t rgy = std::llround(-4.0 * (b * dc + c * dr));
        set_bits(entry, 132, 28, static_cast<uint64_t>(rgx) & 0xFFFFFFF);
        set_bits(entry, 160, 28, static_cast<uint64_t>(rgy) & 0xFFFFFFF);
      }
      set_bits(entry, MEAS_SLOT_LSB, 7, static_cast<uint64_t>(slot));
      set_bits(entry, MEAS_KIND_LSB, 2, kind == CMD_CAPTURE ? 1 : 0);
      if (kind != CMD_RETIRE) {
        model.measurement(entry);
      }
    }
  }
  std::printf("yaw %.6f rad after the first IMU word, %.6f after 40, %u updates\n", first_yaw, last_yaw,
              model.register_read(0x00));
  bool passed = std::fabs(last_yaw) < 0.25f * std::fabs(first_yaw);
  std::printf("%s\n", passed ? "1 passed, 0 failed" : "0 passed, 1 failed");
  return passed ? 0 : 1;
}
