// Filter core model: interprets the microcode ROM cycle by cycle in its issue timing
#include "filter_model.h"

#include <algorithm>
#include <stdexcept>

#include "../fp/fp32.h"
#include "filter_isa.h"
#include "ucode_rom.h"

using namespace filter_isa;

namespace {

constexpr uint64_t kNever = ~0ull;
constexpr uint32_t kSign = 0x80000000u;

uint32_t low(uint64_t word) { return static_cast<uint32_t>(word); }
uint32_t high(uint64_t word) { return static_cast<uint32_t>(word >> 32); }
uint64_t pack(uint32_t lo, uint32_t hi) { return (static_cast<uint64_t>(hi) << 32) | lo; }
uint32_t half_of(uint64_t word, int half) { return half ? high(word) : low(word); }

int32_t sign_extend(uint64_t value, int width) {
  uint64_t mask = 1ull << (width - 1);
  return static_cast<int32_t>(static_cast<int64_t>((value ^ mask) - mask));
}

bool is_zero(uint32_t value) { return (value & 0x7F800000u) == 0; }

// a PH, K or X vector word and the state store bank that holds it
int bank_of(int address) { return address & 1; }

}  // namespace

FilterModel::FilterModel() { reset(); }

void FilterModel::reset() {
  state_.fill(0);
  cov_.fill(0);
  reg_.fill(0);
  ready_.fill(0);
  index_.fill(0);
  port_a_.fill(kNever);
  port_b_.fill(kNever);
  generation_.fill(0);
  template_.fill(0);
  capture_.fill(0);
  wait_.fill(0);
  frame_.fill(3);
  landmark_valid_ = 0;
  landmark_init_ = 0;
  landmark_remove_ = 0;
  captures_ = 0;
  pred_period_ = 8;
  pred_counter_ = 1;
  pred_due_ = false;
  imu_pending_ = false;
  entries_.clear();
  host_pending_ = false;
  window_address_ = 0;
  window_data_.fill(0);
  config_low_.fill(0);
  config_value_.fill(0);
  for (int n = 0; n < CFG_WORDS; n++) {
    config_low_[n] = static_cast<uint16_t>(CONFIG_DEFAULTS[n]);
    config_value_[n] = CONFIG_DEFAULTS[n];
  }
  counters_.fill(0);
  longest_update_ = 0;
  poses.clear();
  poses_pushed_ = 0;
  poses_dropped_ = 0;
  host_mode_ = false;
  host_command_pending_ = false;
  host_command_ = 0;
  hold_full_ = false;
  held_.fill(0);
  link_depth_ = 0;
  pc_ = 0;
  cycle_ = 0;
  next_issue_ = 0;
  run();
}

// registers of space 2
void FilterModel::register_write(uint8_t address, uint16_t data) {
  if (address == 0x10) {
    window_address_ = static_cast<uint8_t>(data);
  } else if (address >= 0x11 && address <= 0x14) {
    window_data_[address - 0x11] = data;
    if (address == 0x14) {
      host_pending_ = true;
      host_address_ = window_address_;
      host_data_ = 0;
      for (int k = 0; k < 4; k++) {
        host_data_ |= static_cast<uint64_t>(window_data_[k]) << (16 * k);
      }
    }
  } else if (address == 0x15) {
    int landmark = data & 0x1F;
    if (landmark < LANDMARKS) {
      if (data & 0x8000) {
        landmark_init_ |= 1u << landmark;
      } else {
        landmark_remove_ |= 1u << landmark;
      }
    }
  } else if (address == 0x16) {
    pred_period_ = std::max<int>(1, data & 0xFF);
  } else if (address >= 0x18 && address <= 0x1A) {
    int shift = 16 * (address - 0x18);
    uint64_t mask = ((1ull << HOST_COMMAND_W) - 1) & (0xFFFFull << shift);
    host_command_ = (host_command_ & ~mask) | ((static_cast<uint64_t>(data) << shift) & mask);
    if (address == 0x1A) {
      host_command_pending_ = true;
    }
  } else if (address == 0x1B) {
    host_mode_ = (data & 1) != 0;
  } else if (address >= 0x20 && address < 0x20 + 2 * CFG_WORDS) {
    int pair = (address - 0x20) >> 1;
    if ((address & 1) == 0) {
      config_low_[pair] = data;
    } else {
      config_value_[pair] = (static_cast<uint32_t>(data) << 16) | config_low_[pair];
      host_pending_ = true;
      host_address_ = static_cast<uint8_t>(SS_CFG + pair);
      host_data_ = config_value_[pair];
    }
  }
  run();
}

uint16_t FilterModel::register_read(uint8_t address) {
  if (address >= 0x40 && address <= 0x4F) {
    int lsb = 16 * (address - 0x40);
    uint16_t word = static_cast<uint16_t>(held_[lsb / 32] >> (lsb % 32));
    if (address == 0x4F) {
      hold_full_ = false;
      run();
    }
    return word;
  }
  uint64_t outstanding = poses_pushed_ - poses_dropped_ - poses.size();
  switch (address) {
    case 0x00:
      return counters_[COUNT_UPDATES];
    case 0x01:
      return counters_[COUNT_STALE];
    case 0x02:
      return counters_[COUNT_SKIPPED];
    case 0x03:
      return longest_update_;
    case 0x04:
      return static_cast<uint16_t>(std::min<uint64_t>(outstanding, 0xFFFF));
    case 0x05:
      return static_cast<uint16_t>(std::min<uint64_t>(poses_dropped_, 0xFFFF));
    case 0x06:
      return counters_[COUNT_DISCARDED];
    case 0x07:
      return static_cast<uint16_t>((host_pending_ ? 1 : 0) | ((landmark_init_ | landmark_remove_) ? 2 : 0) | 4);
    case 0x08:
      return static_cast<uint16_t>(landmark_valid_);
    case 0x09:
      return static_cast<uint16_t>(landmark_valid_ >> 16);
    case 0x10:
      return window_address_;
    case 0x0A:
      return counters_[COUNT_UNREQUESTED];
    case 0x0B:
      return counters_[COUNT_HOST_IGNORED];
    case 0x16:
      return static_cast<uint16_t>(pred_period_);
    case 0x18:
    case 0x19:
    case 0x1A:
      return static_cast<uint16_t>(host_command_ >> (16 * (address - 0x18)));
    case 0x1B:
      return host_mode_ ? 1 : 0;
    case 0x1C:
      return static_cast<uint16_t>((hold_full_ ? 1 : 0) | (host_command_pending_ ? 2 : 0));
    default:
      if (address >= 0x11 && address <= 0x14) {
        return window_data_[address - 0x11];
      }
      if (address >= 0x20 && address < 0x20 + 2 * CFG_WORDS) {
        uint32_t value = config_value_[(address - 0x20) >> 1];
        return static_cast<uint16_t>((address & 1) ? value >> 16 : value);
      }
      return 0;
  }
}

void FilterModel::imu(const ImuWord &word) {
  imu_word_ = word;
  imu_pending_ = true;
  run();
}

void FilterModel::measurement(const MeasurementEntry &entry) {
  entries_.push_back(entry);
  run();
}

void FilterModel::vision_reset() {
  template_.fill(0);
  capture_.fill(0);
  wait_.fill(0);
  frame_.fill(3);
  captures_ = 0;
}

// entries for the host: everything but frame starts in host mode, and the spare slots' always
bool FilterModel::entry_hold() const {
  int kind = static_cast<int>(measurement_bits(MEAS_KIND_LSB, 2));
  int slot = static_cast<int>(measurement_bits(MEAS_SLOT_LSB, 7));
  return kind != MEAS_KIND_FRAME && (host_mode_ || slot >= FIRST_SPARE_SLOT);
}

bool FilterModel::meas_pending() const { return !entries_.empty() && !(hold_full_ && entry_hold()); }

// sequencer
void FilterModel::run() {
  for (;;) {
    if (!entries_.empty()) {
      entry_ = entries_.front();
    }
    bool pending = imu_pending_ || meas_pending() || host_pending_ || host_command_pending_ || landmark_init_ ||
                   landmark_remove_;
    if (pc_ == UCODE_IDLE && !pending) {
      return;
    }
    if (pc_ < 0 || pc_ >= UCODE_WORDS) {
      throw std::runtime_error("filter model: program counter left the ROM");
    }
    execute(UCODE_ROM[pc_]);
  }
}

void FilterModel::execute(uint64_t word) {
  int op = static_cast<int>((word >> OP_LSB) & 63);
  int d = static_cast<int>((word >> D_LSB) & 31);
  int a = static_cast<int>((word >> A_LSB) & 31);
  int b = static_cast<int>((word >> B_LSB) & 31);
  int c = static_cast<int>((word >> C_LSB) & 31);
  int x = static_cast<int>((word >> X_LSB) & 7);
  int y = static_cast<int>((word >> Y_LSB) & 7);
  uint32_t imm = static_cast<uint32_t>(word);
  bool vec = op == OP_FMA && (imm & FMA_VEC);
  bool bpair = op == OP_FMA && (imm & FMA_BPAIR);

  // operands and results for the scoreboard
  std::vector<int> sources;
  int dest_a = -1;
  int dest_b = -1;
  int latency = 0;
  switch (op) {
    case OP_FMA:
      sources = {a, b, c};
      if (vec) {
        sources.push_back(a | 1);
        sources.push_back(c | 1);
        sources.push_back(bpair ? (b | 1) : b);
        dest_b = d | 1;
      }
      dest_a = d;
      latency = LAT_FMA;
      break;
    case OP_RCP:
      sources = {a};
      dest_a = d;
      latency = LAT_RCP;
      break;
    case OP_I2F:
    case OP_F2I:
      sources = {a};
      dest_a = d;
      latency = LAT_CONVERT;
      break;
    case OP_LI:
    case OP_IN:
      dest_a = d;
      latency = LAT_IMMEDIATE;
      break;
    case OP_LDW:
      dest_a = d;
      dest_b = d | 1;
      latency = LAT_LOAD_STATE;
      break;
    case OP_LDE:
      dest_a = d;
      latency = LAT_LOAD_STATE;
      break;
    case OP_LDP:
      dest_a = d;
      latency = LAT_LOAD_COV;
      break;
    case OP_STW:
    case OP_STC:
    case OP_STH:
      sources = {a, a | 1};
      break;
    case OP_STE:
    case OP_STP:
      sources = {a};
      break;
    case OP_CMD:
      sources = {a, b};
      break;
    case OP_BR: {
      int cond = static_cast<int>((imm >> BR_COND_LSB) & 63);
      if (cond == CC_R_ZERO || cond == CC_R_NEG || cond == CC_R_NONPOS) {
        sources = {a};
      }
      break;
    }
    default:
      break;
  }

  // issue cycle
  uint64_t t = next_issue_;
  if (op == OP_ENG) {
    for (uint64_t r : ready_) {
      t = std::max(t, r);
    }
  }
  for (;;) {
    uint64_t earliest = t;
    for (int s : sources) {
      earliest = std::max(earliest, ready_[s]);
    }
    if (dest_a >= 0) {
      earliest = std::max(earliest, ready_[dest_a]);
    }
    if (dest_b >= 0) {
      earliest = std::max(earliest, ready_[dest_b]);
    }
    if (earliest != t) {
      t = earliest;
      continue;
    }
    uint64_t write = t + latency;
    bool busy = (dest_a >= 0 && port_a_[write % 16] == write) || (dest_b >= 0 && port_b_[write % 16] == write);
    if (!busy) {
      break;
    }
    t++;
  }
  cycle_ = t;
  if (dest_a >= 0) {
    port_a_[(t + latency) % 16] = t + latency;
    ready_[dest_a] = t + latency + 1;
  }
  if (dest_b >= 0) {
    port_b_[(t + latency) % 16] = t + latency;
    ready_[dest_b] = t + latency + 1;
  }
  uint64_t next = t + 1;
  int next_pc = pc_ + 1;

  switch (op) {
    case OP_NOP:
      break;
    case OP_FMA: {
      uint32_t sign_a = (imm & FMA_NEGA) ? kSign : 0;
      uint32_t sign_c = (imm & FMA_NEGC) ? kSign : 0;
      uint32_t a0 = reg_[a] ^ sign_a;
      uint32_t c0 = reg_[c] ^ sign_c;
      uint32_t result0 = fp_fma(a0, reg_[b], c0);
      if (vec) {
        uint32_t a1 = reg_[a | 1] ^ sign_a;
        uint32_t c1 = reg_[c | 1] ^ sign_c;
        uint32_t b1 = bpair ? reg_[b | 1] : reg_[b];
        reg_[d | 1] = fp_fma(a1, b1, c1);
      }
      reg_[d] = result0;
      break;
    }
    case OP_RCP:
      reg_[d] = fp_recip(reg_[a]);
      break;
    case OP_I2F:
      reg_[d] = fp_from_int(static_cast<int32_t>(reg_[a]));
      break;
    case OP_F2I:
      reg_[d] = static_cast<uint32_t>(fp_to_int(reg_[a]));
      break;
    case OP_LI:
      reg_[d] = imm;
      break;
    case OP_IN:
      reg_[d] = input_field(static_cast<int>(imm & 15));
      break;
    case OP_LDW: {
      int address = static_cast<int>(((imm & 0xFF) + (index_[x] << ((imm >> 8) & 3))) & 0xFF);
      reg_[d] = low(state_[address]);
      reg_[d | 1] = high(state_[address]);
      break;
    }
    case OP_STW: {
      int address = static_cast<int>(((imm & 0xFF) + (index_[x] << ((imm >> 8) & 3))) & 0xFF);
      state_[address] = pack(reg_[a], reg_[a | 1]);
      break;
    }
    case OP_LDE:
    case OP_STE: {
      int scale = (imm & ELEM_TRIPLE) ? 3 : 1;
      int element = static_cast<int>((((imm >> 8) & 0xFF) + scale * index_[x]) & 0xFF);
      int address = static_cast<int>(((imm & 0xFF) + (element >> 1)) & 0xFF);
      if (op == OP_LDE) {
        reg_[d] = state_element(address, element & 1);
      } else {
        set_state_element(address, element & 1, reg_[a]);
        next = t + BUSY_STORE_ELEMENT;
      }
      break;
    }
    case OP_LDP:
    case OP_STP: {
      int scale = (imm & ELEM_TRIPLE) ? 3 : 1;
      int i = static_cast<int>(((imm & 0xFF) + scale * index_[x]) & 0xFF);
      int j = static_cast<int>((((imm >> 8) & 0xFF) + index_[y]) & 0xFF);
      if (op == OP_LDP) {
        reg_[d] = cov_read(i, j, (imm & ELEM_RAW) != 0);
      } else {
        cov_write(i, j, reg_[a]);
        next = t + BUSY_STORE_PAIR;
      }
      break;
    }
    case OP_STC: {
      int address = static_cast<int>(((imm & 0x7FF) + 8 * index_[x]) & 0x7FF);
      cov_[address] = pack(reg_[a], reg_[a | 1]);
      break;
    }
    case OP_STH:
      pose_staging_[imm & 3] = pack(reg_[a], reg_[a | 1]);
      break;
    case OP_SETX:
      if (x != 0) {
        index_[x] = static_cast<uint8_t>(imm);
      }
      break;
    case OP_ADDX: {
      int mode = static_cast<int>((imm >> 10) & 3);
      int shift = static_cast<int>((imm >> 8) & 3);
      int value = static_cast<int>(imm & 0xFF);
      int source = index_[y];
      int result = 0;
      if (mode == 0) {
        result = (source << shift) + value;
      } else if (mode == 1) {
        result = (source >> shift) + value;
      } else if (mode == 2) {
        result = source & value;
      } else {
        result = 3 * source + value;
      }
      if (x != 0) {
        index_[x] = static_cast<uint8_t>(result);
      }
      break;
    }
    case OP_INX:
      if (x != 0) {
        index_[x] = static_cast<uint8_t>(index_field(static_cast<int>(imm & 7)));
      }
      break;
    case OP_BR:
      if (condition(word)) {
        next_pc = static_cast<int>(imm & 0x3FF);
        next = t + 2;
      }
      break;
    case OP_CALL:
      if (link_depth_ >= 2) {
        throw std::runtime_error("filter model: call nested too deep");
      }
      link_[link_depth_++] = pc_ + 1;
      next_pc = static_cast<int>(imm & 0x3FF);
      next = t + 2;
      break;
    case OP_RET:
      if (link_depth_ == 0) {
        throw std::runtime_error("filter model: return without call");
      }
      next_pc = link_[--link_depth_];
      next = t + 2;
      break;
    case OP_CMD:
      if (imm & CMD_HOST) {
        commands.push_back(host_command_);
        host_command_pending_ = false;
      } else {
        commands.push_back(command_word(static_cast<int>(imm & 3), index_[x], reg_[a], reg_[b]));
      }
      next = t + 2;
      break;
    case OP_CTL:
      control(static_cast<int>(imm & 0xFF), index_[x], static_cast<int>((imm >> 8) & 0xFF));
      break;
    case OP_ENG: {
      engine(static_cast<int>(imm & 3), index_[x], t + 1);
      uint64_t done = cycle_;
      cycle_ = t;
      next = done + 1;
      break;
    }
    default:
      throw std::runtime_error("filter model: unknown opcode");
  }
  next_issue_ = next;
  pc_ = next_pc;
}

bool FilterModel::condition(uint64_t word) const {
  uint32_t imm = static_cast<uint32_t>(word);
  int cond = static_cast<int>((imm >> BR_COND_LSB) & 63);
  int a = static_cast<int>((word >> A_LSB) & 31);
  int x = static_cast<int>((word >> X_LSB) & 7);
  int y = static_cast<int>((word >> Y_LSB) & 7);
  int value = static_cast<int>(imm >> BR_VALUE_LSB);
  int slot = index_[x];
  bool in_range = slot < VIEWS;
  int entry_slot = static_cast<int>(measurement_bits(MEAS_SLOT_LSB, 7));
  bool result = false;
  switch (cond) {
    case CC_ALWAYS:
      result = true;
      break;
    case CC_X_EQ:
      result = index_[x] == value;
      break;
    case CC_X_LT:
      result = index_[x] < value;
      break;
    case CC_XY_EQ:
      result = index_[x] == index_[y];
      break;
    case CC_R_ZERO:
      result = is_zero(reg_[a]);
      break;
    case CC_R_NEG:
      result = (reg_[a] & kSign) && !is_zero(reg_[a]);
      break;
    case CC_R_NONPOS:
      result = (reg_[a] & kSign) || is_zero(reg_[a]);
      break;
    case CC_IMU:
      result = imu_pending_;
      break;
    case CC_MEAS:
      result = meas_pending();
      break;
    case CC_MEAS_FRAME:
      result = measurement_bits(MEAS_KIND_LSB, 2) == MEAS_KIND_FRAME;
      break;
    case CC_MEAS_HOLD:
      result = entry_hold();
      break;
    case CC_MEAS_RESERVED:
      result = measurement_bits(MEAS_KIND_LSB, 2) == 3;
      break;
    case CC_HOST_COMMAND:
      result = host_command_pending_;
      break;
    case CC_HOST_ALLOWED:
      result = host_mode_ || static_cast<int>((host_command_ >> 2) & 0x7F) >= FIRST_SPARE_SLOT;
      break;
    case CC_HOST_MODE:
      result = host_mode_;
      break;
    case CC_MEAS_CAPTURE:
      result = measurement_bits(MEAS_KIND_LSB, 2) == 1;
      break;
    case CC_MEAS_FRESH:
      result = entry_slot < VIEWS && measurement_bits(4, 1) == generation_[entry_slot];
      break;
    case CC_SLOT_TEMPLATE:
      result = in_range && template_[slot];
      break;
    case CC_SLOT_CAPTURE:
      result = in_range && capture_[slot];
      break;
    case CC_SLOT_WAIT:
      result = in_range && wait_[slot] != 0;
      break;
    case CC_LM_VALID:
      result = slot < LANDMARKS && ((landmark_valid_ >> slot) & 1);
      break;
    case CC_CAPTURE_ROOM:
      result = captures_ < 2;
      break;
    case CC_PRED_DUE:
      result = pred_due_;
      break;
    case CC_HOST_WRITE:
      result = host_pending_;
      break;
    case CC_LM_INIT:
      result = landmark_init_ != 0;
      break;
    case CC_LM_REMOVE:
      result = landmark_remove_ != 0;
      break;
    default:
      throw std::runtime_error("filter model: unknown condition");
  }
  return (imm & BR_INVERT) ? !result : result;
}

void FilterModel::control(int op, int slot, int argument) {
  bool in_range = slot < VIEWS;
  switch (op) {
    case CTL_POP_IMU:
      imu_pending_ = false;
      break;
    case CTL_POP_MEAS:
      if (!entries_.empty()) {
        entries_.pop_front();
      }
      break;
    case CTL_HOLD:
      held_ = entry_;
      hold_full_ = true;
      break;
    case CTL_HOST_DROP:
      host_command_pending_ = false;
      break;
    case CTL_PUSH_POSE: {
      PoseWord pose;
      for (int k = 0; k < 4; k++) {
        pose[2 * k] = low(pose_staging_[k]);
        pose[2 * k + 1] = high(pose_staging_[k]);
      }
      if (poses.size() >= kPoseQueue) {
        poses.erase(poses.begin() + kPosesInPort);
        poses_dropped_++;
      }
      poses.push_back(pose);
      poses_pushed_++;
      break;
    }
    case CTL_UPDATE_START:
      update_start_ = cycle_;
      break;
    case CTL_UPDATE_STOP: {
      uint64_t length = cycle_ - update_start_;
      update_cycles.push_back(length);
      longest_update_ = static_cast<uint16_t>(std::max<uint64_t>(longest_update_, std::min<uint64_t>(length, 0xFFFF)));
      break;
    }
    case CTL_HOST_WRITE:
      state_[host_address_] = host_data_;
      host_pending_ = false;
      break;
    case CTL_TEMPLATE_SET:
      if (in_range) {
        template_[slot] = 1;
      }
      break;
    case CTL_TEMPLATE_CLEAR:
      if (in_range) {
        template_[slot] = 0;
      }
      break;
    case CTL_CAPTURE_SET:
      if (in_range && !capture_[slot]) {
        capture_[slot] = 1;
        captures_++;
      }
      break;
    case CTL_CAPTURE_CLEAR:
      if (in_range && capture_[slot]) {
        capture_[slot] = 0;
        captures_--;
      }
      break;
    case CTL_WAIT_SET:
      if (in_range) {
        wait_[slot] = static_cast<uint8_t>(argument & 3);
      }
      break;
    case CTL_WAIT_DECREMENT:
      if (in_range && wait_[slot]) {
        wait_[slot]--;
      }
      break;
    case CTL_WAIT_CLEAR:
      if (in_range) {
        wait_[slot] = 0;
      }
      break;
    case CTL_GEN_TOGGLE:
      if (in_range) {
        generation_[slot] ^= 1;
      }
      break;
    case CTL_LM_SET:
      if (slot < LANDMARKS) {
        landmark_valid_ |= 1u << slot;
      }
      break;
    case CTL_LM_CLEAR:
      if (slot < LANDMARKS) {
        landmark_valid_ &= ~(1u << slot);
      }
      break;
    case CTL_LM_INIT_DONE:
      if (slot < LANDMARKS) {
        landmark_init_ &= ~(1u << slot);
      }
      break;
    case CTL_LM_REMOVE_DONE:
      if (slot < LANDMARKS) {
        landmark_remove_ &= ~(1u << slot);
      }
      break;
    case CTL_FRAME_UPDATE:
      frame_[measurement_bits(0, 2)] = static_cast<uint8_t>(measurement_bits(2, 2));
      break;
    case CTL_PRED_TICK:
      if (pred_counter_ <= 1) {
        pred_counter_ = pred_period_;
        pred_due_ = true;
      } else {
        pred_counter_--;
        pred_due_ = false;
      }
      break;
    case CTL_COUNT:
      if (argument < 6 && counters_[argument] != 0xFFFF) {
        counters_[argument]++;
      }
      break;
    default:
      throw std::runtime_error("filter model: unknown control operation");
  }
}

uint64_t FilterModel::measurement_bits(int lsb, int width) const {
  uint64_t value = 0;
  for (int k = 0; k < width; k++) {
    int bit = lsb + k;
    value |= static_cast<uint64_t>((entry_[bit / 32] >> (bit % 32)) & 1) << k;
  }
  return value;
}

uint32_t FilterModel::input_field(int field) const {
  auto imu_bits = [this](int lsb, int width) {
    uint64_t wide = (static_cast<uint64_t>(imu_word_[lsb / 32 + (lsb % 32 + width > 32 ? 1 : 0)]) << 32) |
                    imu_word_[lsb / 32];
    return (wide >> (lsb % 32)) & ((1ull << width) - 1);
  };
  switch (field) {
    case IN_GYRO_X:
    case IN_GYRO_Y:
    case IN_GYRO_Z:
    case IN_ACCEL_X:
    case IN_ACCEL_Y:
    case IN_ACCEL_Z:
      return static_cast<uint32_t>(sign_extend(imu_bits(16 * field, 16), 16));
    case IN_IMU_TIME:
      return imu_word_[3];
    case IN_SUM_RGX:
      return static_cast<uint32_t>(sign_extend(measurement_bits(132, 28), 28));
    case IN_SUM_RGY:
      return static_cast<uint32_t>(sign_extend(measurement_bits(160, 28), 28));
    case IN_MOMENT_A:
      return static_cast<uint32_t>(measurement_bits(36, 21));
    case IN_MOMENT_B:
      return static_cast<uint32_t>(sign_extend(measurement_bits(57, 22), 22));
    case IN_MOMENT_C:
      return static_cast<uint32_t>(measurement_bits(79, 21));
    case IN_TOP:
      return static_cast<uint32_t>(measurement_bits(5, 10));
    case IN_LEFT:
      return static_cast<uint32_t>(measurement_bits(15, 11));
    default:
      return 0;
  }
}

int FilterModel::index_field(int field) const {
  int slot = static_cast<int>(measurement_bits(MEAS_SLOT_LSB, 7));
  auto lowest = [](uint32_t mask) {
    for (int k = 0; k < 32; k++) {
      if ((mask >> k) & 1) {
        return k;
      }
    }
    return 0;
  };
  switch (field) {
    case INX_MEAS_SLOT:
      return slot;
    case INX_MEAS_LANDMARK:
      return slot >> 2;
    case INX_MEAS_CAMERA:
      return slot & 3;
    case INX_LM_INIT:
      return lowest(landmark_init_);
    case INX_LM_REMOVE:
      return lowest(landmark_remove_);
    default:
      return 0;
  }
}

uint64_t FilterModel::command_word(int kind, int slot, uint32_t top, uint32_t left) const {
  uint64_t word = static_cast<uint64_t>(kind & 3) | (static_cast<uint64_t>(slot & 0x7F) << 2);
  if (kind != CMD_RETIRE && slot < VIEWS) {
    int camera = slot & 3;
    uint64_t prediction = static_cast<uint64_t>(camera) | (static_cast<uint64_t>((frame_[camera] + 1) & 3) << 2) |
                          (static_cast<uint64_t>(generation_[slot]) << 4) |
                          (static_cast<uint64_t>(top & 0x3FF) << 5) | (static_cast<uint64_t>(left & 0x7FF) << 15);
    word |= prediction << 9;
  }
  return word;
}

// covariance triangle elements
uint64_t FilterModel::cov_address(int i, int j, bool raw, int *half) const {
  int row = raw ? i : std::min(i, j);
  int column = raw ? j : std::max(i, j);
  *half = column & 1;
  return static_cast<uint64_t>((cov_row_base(row) + (column >> 1) - (row >> 1)) & 0x7FF);
}

uint32_t FilterModel::cov_read(int i, int j, bool raw) const {
  int half = 0;
  uint64_t address = cov_address(i, j, raw, &half);
  return half_of(cov_[address], half);
}

void FilterModel::cov_write(int i, int j, uint32_t value) {
  int half = 0;
  uint64_t address = cov_address(i, j, false, &half);
  uint64_t word = cov_[address];
  cov_[address] = half ? pack(low(word), value) : pack(value, high(word));

  // the lower copy inside a 2x2 diagonal block follows its upper element
  int row = std::min(i, j);
  int column = std::max(i, j);
  if ((row & 1) == 0 && column == row + 1) {
    uint64_t lower = cov_address(column, row, true, &half);
    cov_[lower] = pack(value, high(cov_[lower]));
  }
}

uint32_t FilterModel::state_element(int address, int half) const { return half_of(state_[address], half); }

void FilterModel::set_state_element(int address, int half, uint32_t value) {
  uint64_t word = state_[address];
  state_[address] = half ? pack(low(word), value) : pack(value, high(word));
}

// stream engines: cycle-exact schedule of reads and delayed writes
void FilterModel::engine(int kind, int landmark, uint64_t start) {
  struct Write {
    uint64_t cycle;
    int bank;
    int address;
    uint64_t data;
    bool cov;
  };
  std::vector<Write> writes;
  auto apply_before = [&](uint64_t cycle) {
    for (auto it = writes.begin(); it != writes.end();) {
      if (it->cycle < cycle) {
        (it->cov ? cov_[it->address] : state_[it->address]) = it->data;
        it = writes.erase(it);
      } else {
        ++it;
      }
    }
  };
  auto state_written = [&](uint64_t cycle, int bank) {
    for (const Write &w : writes) {
      if (!w.cov && w.cycle == cycle && w.bank == bank) {
        return true;
      }
    }
    return false;
  };
  auto pending_state = [&](int address) {
    for (const Write &w : writes) {
      if (!w.cov && w.address == address) {
        return true;
      }
    }
    return false;
  };
  uint64_t last_write = start;
  auto schedule = [&](uint64_t cycle, int address, uint64_t data, bool cov) {
    writes.push_back({cycle, cov ? 0 : bank_of(address), address, data, cov});
    last_write = std::max(last_write, cycle);
  };
  auto lanes = [](uint64_t a, uint32_t b, uint64_t c, bool negate) {
    uint32_t sign = negate ? kSign : 0;
    return pack(fp_fma(low(a) ^ sign, b, low(c)), fp_fma(high(a) ^ sign, b, high(c)));
  };

  uint64_t t = start;
  if (kind == ENG_PHT) {
    int first = LM_STATE_BASE + 3 * landmark;
    const int columns[9] = {first, first + 1, first + 2, 5, 4, 3, 2, 1, 0};
    for (int n = 0; n < 9; n++) {
      int k = columns[n];
      uint32_t h = reg_[k < 6 ? REG_H + k : REG_H + 6 + (k - first)];
      int pair = k >> 1;
      int half = k & 1;

      // elements above the pair's rows, one from each of two words
      for (int q = 0; q < pair; q++) {
        while (state_written(t + 1, bank_of(SS_PH + q))) {
          t++;
        }
        uint64_t above = cov_[cov_row_base(2 * q) + pair - q];
        uint64_t below = cov_[cov_row_base(2 * q + 1) + pair - q];
        apply_before(t + 1);
        if (pending_state(SS_PH + q)) {
          throw std::runtime_error("filter model: P*H' reads a word before its write");
        }
        uint64_t operand = pack(half_of(above, half), half_of(below, half));
        uint64_t sum = n == 0 ? 0 : state_[SS_PH + q];
        schedule(t + 1 + STREAM_WRITE_DELAY, SS_PH + q, lanes(operand, h, sum, false), false);
        t += 2;
      }

      // the column's own row
      for (int q = pair; q < PAIRS; q++) {
        // a single-cycle wait would put every later write on the bank being read, so wait two
        while (state_written(t, bank_of(SS_PH + q))) {
          t += 2;
        }
        apply_before(t);
        if (pending_state(SS_PH + q)) {
          throw std::runtime_error("filter model: P*H' reads a word before its write");
        }
        uint64_t operand = cov_[cov_row_base(k) + q - pair];
        uint64_t sum = n == 0 ? 0 : state_[SS_PH + q];
        schedule(t + STREAM_WRITE_DELAY, SS_PH + q, lanes(operand, h, sum, false), false);
        t += 1;
      }
    }
  } else if (kind == ENG_KSCALE) {
    for (int q = 0; q < PAIRS; q++) {
      apply_before(t);
      uint64_t ph = state_[SS_PH + q];
      schedule(t + STREAM_WRITE_DELAY, SS_K + q, lanes(ph, reg_[REG_INV_S], 0, false), false);
      t += 1;
    }
  } else if (kind == ENG_XAXPY) {
    for (int q = 0; q < PAIRS; q++) {
      apply_before(t);
      uint64_t ph = state_[SS_PH + q];
      uint64_t nominal = state_[SS_X + q];
      schedule(t + STREAM_WRITE_DELAY, SS_X + q, lanes(ph, reg_[REG_GAIN], nominal, false), false);
      t += 2;
    }
  } else {
    // the first row's scalar is read one cycle ahead of the stream
    t += 1;
    int address = 0;
    for (int i = 0; i < STATES; i++) {
      uint32_t scalar = half_of(state_[SS_PH + (i >> 1)], i & 1);
      for (int p = i >> 1; p < PAIRS; p++) {
        apply_before(t);
        uint64_t gain = state_[SS_K + p];
        schedule(t + STREAM_WRITE_DELAY, address, lanes(gain, scalar, cov_[address], true), true);
        address++;
        t += 1;
      }
    }
  }
  apply_before(kNever);
  cycle_ = last_write;
}
