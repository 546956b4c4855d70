// Bridge between the filter core's unit testbench and the filter model
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>

#include "../filter_model.h"
#include "../filter_scenario.h"

namespace {

std::unique_ptr<FilterModel> model;
std::unique_ptr<FilterScenario> scenario;
std::deque<uint64_t> scenario_commands;
std::deque<uint64_t> expected_commands;
FilterAction action;
int status_before_reset[16] = {};

// Poses stay in the model's queue until the port takes them, so that the model drops as the core does.
void collect() {
  while (!model->commands.empty()) {
    expected_commands.push_back(model->commands.front());
    scenario_commands.push_back(model->commands.front());
    model->commands.pop_front();
  }
}

}  // namespace

extern "C" {

void tb_start(int imu_words, int stalled_imu_words) {
  model = std::make_unique<FilterModel>();
  scenario = std::make_unique<FilterScenario>(imu_words, stalled_imu_words);
  collect();
}

// next stimulus, already applied to the model: 0 register write, 1 IMU word, 2 measurement, 3 done,
// 4 vision reset, 5 fclk reset, 6 register read (data is the model's value), 7 pose port stall
// (data 1 on, 0 off), 8 register write while a program runs
int tb_next(int *address, int *data) {
  action = scenario->next(scenario_commands);
  switch (action.kind) {
    case FilterAction::REGISTER_WRITE:
    case FilterAction::REGISTER_WRITE_BUSY:
      model->register_write(action.address, action.data);
      break;
    case FilterAction::REGISTER_READ:
      action.data = model->register_read(action.address);
      break;
    case FilterAction::IMU_WORD:
      model->imu(action.imu);
      break;
    case FilterAction::MEASUREMENT:
      model->measurement(action.entry);
      break;
    case FilterAction::VISION_RESET:
      model->vision_reset();
      break;
    case FilterAction::CORE_RESET:
      for (int k = 0; k < 16; k++) {
        status_before_reset[k] = model->register_read(static_cast<uint8_t>(k));
      }
      model->reset();
      break;
    default:
      break;
  }
  *address = action.address;
  *data = action.data;
  collect();
  return static_cast<int>(action.kind);
}

int tb_word(int k) {
  if (action.kind == FilterAction::IMU_WORD) {
    return k < 4 ? static_cast<int>(action.imu[k]) : 0;
  }
  return static_cast<int>(action.entry[k & 7]);
}

int tb_check_pose(int w0, int w1, int w2, int w3, int w4, int w5, int w6, int w7) {
  const uint32_t seen[8] = {static_cast<uint32_t>(w0), static_cast<uint32_t>(w1), static_cast<uint32_t>(w2),
                            static_cast<uint32_t>(w3), static_cast<uint32_t>(w4), static_cast<uint32_t>(w5),
                            static_cast<uint32_t>(w6), static_cast<uint32_t>(w7)};
  if (model->poses.empty()) {
    std::printf("pose not expected: time %08x\n", seen[7]);
    return 1;
  }
  FilterModel::PoseWord expected = model->poses.front();
  model->poses.pop_front();
  int errors = 0;
  for (int k = 0; k < 8; k++) {
    if (expected[k] != seen[k]) {
      std::printf("pose word %d: got %08x, model %08x\n", k, seen[k], expected[k]);
      errors++;
    }
  }
  return errors != 0;
}

int tb_check_command(int low, int high) {
  uint64_t seen = (static_cast<uint64_t>(static_cast<uint32_t>(high)) << 32) | static_cast<uint32_t>(low);
  if (expected_commands.empty()) {
    std::printf("command not expected: %016llx\n", static_cast<unsigned long long>(seen));
    return 1;
  }
  uint64_t expected = expected_commands.front();
  expected_commands.pop_front();
  if (expected != seen) {
    std::printf("command: got %016llx, model %016llx\n", static_cast<unsigned long long>(seen),
                static_cast<unsigned long long>(expected));
    return 1;
  }
  return 0;
}

int tb_left() { return static_cast<int>(model->poses.size() + expected_commands.size()); }

int tb_entries_waiting() { return static_cast<int>(model->entries_waiting()); }

int tb_register(int address) { return model->register_read(static_cast<uint8_t>(address)); }

int tb_status_before_reset(int address) { return status_before_reset[address & 15]; }

}  // extern "C"
