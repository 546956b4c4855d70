// Filter sequencer instruction set, memory layout and unit latencies
#ifndef LOBELIA_FILTER_ISA_H
#define LOBELIA_FILTER_ISA_H

#include <cstdint>

namespace filter_isa {

// instruction word fields
constexpr int OP_LSB = 58;
constexpr int D_LSB = 53;
constexpr int A_LSB = 48;
constexpr int B_LSB = 43;
constexpr int C_LSB = 38;
constexpr int X_LSB = 35;
constexpr int Y_LSB = 32;
constexpr int ROM_DEPTH = 1024;
constexpr int PC_W = 10;

// opcodes
enum Opcode : int {
  OP_NOP = 0,
  OP_FMA = 1,
  OP_RCP = 2,
  OP_I2F = 3,
  OP_F2I = 4,
  OP_LI = 5,
  OP_LDW = 6,
  OP_STW = 7,
  OP_LDE = 8,
  OP_STE = 9,
  OP_LDP = 10,
  OP_STP = 11,
  OP_STC = 12,
  OP_STH = 13,
  OP_SETX = 14,
  OP_ADDX = 15,
  OP_INX = 16,
  OP_IN = 17,
  OP_BR = 18,
  OP_CALL = 19,
  OP_RET = 20,
  OP_CMD = 21,
  OP_CTL = 22,
  OP_ENG = 23
};

// FMA flags in imm
constexpr uint32_t FMA_VEC = 1u << 0;
constexpr uint32_t FMA_BPAIR = 1u << 1;
constexpr uint32_t FMA_NEGA = 1u << 2;
constexpr uint32_t FMA_NEGC = 1u << 3;

// element addressing flags in imm
constexpr int ELEM_I_LSB = 0;
constexpr int ELEM_J_LSB = 8;
constexpr uint32_t ELEM_TRIPLE = 1u << 16;
constexpr uint32_t ELEM_RAW = 1u << 17;

// branch fields in imm: target [9:0], condition [15:10], invert [16], compare value [31:24]
constexpr int BR_COND_LSB = 10;
constexpr uint32_t BR_INVERT = 1u << 16;
constexpr int BR_VALUE_LSB = 24;

enum Condition : int {
  CC_ALWAYS = 0,
  CC_X_EQ = 1,
  CC_R_ZERO = 2,
  CC_R_NEG = 3,
  CC_R_NONPOS = 4,
  CC_IMU = 5,
  CC_MEAS = 6,
  CC_MEAS_CAPTURE = 7,
  CC_MEAS_FRESH = 8,
  CC_SLOT_TEMPLATE = 9,
  CC_SLOT_CAPTURE = 10,
  CC_SLOT_WAIT = 11,
  CC_LM_VALID = 12,
  CC_CAPTURE_ROOM = 13,
  CC_PRED_DUE = 14,
  CC_HOST_WRITE = 15,
  CC_LM_INIT = 16,
  CC_LM_REMOVE = 17,
  CC_X_LT = 18,
  CC_XY_EQ = 19,
  CC_MEAS_FRAME = 20,
  CC_MEAS_HOLD = 21,
  CC_MEAS_RESERVED = 22,
  CC_HOST_COMMAND = 23,
  CC_HOST_ALLOWED = 24,
  CC_HOST_MODE = 25
};

// IN fields (sign-extended integers into a register)
enum InField : int {
  IN_GYRO_X = 0,
  IN_GYRO_Y = 1,
  IN_GYRO_Z = 2,
  IN_ACCEL_X = 3,
  IN_ACCEL_Y = 4,
  IN_ACCEL_Z = 5,
  IN_IMU_TIME = 6,
  IN_SUM_RGX = 7,
  IN_SUM_RGY = 8,
  IN_MOMENT_A = 9,
  IN_MOMENT_B = 10,
  IN_MOMENT_C = 11,
  IN_TOP = 12,
  IN_LEFT = 13
};

// INX fields (index registers)
enum InxField : int {
  INX_MEAS_SLOT = 0,
  INX_MEAS_LANDMARK = 1,
  INX_MEAS_CAMERA = 2,
  INX_LM_INIT = 3,
  INX_LM_REMOVE = 4
};

// CTL operations
enum Control : int {
  CTL_POP_IMU = 0,
  CTL_POP_MEAS = 1,
  CTL_PUSH_POSE = 2,
  CTL_UPDATE_START = 3,
  CTL_UPDATE_STOP = 4,
  CTL_HOST_WRITE = 5,
  CTL_TEMPLATE_SET = 6,
  CTL_TEMPLATE_CLEAR = 7,
  CTL_CAPTURE_SET = 8,
  CTL_CAPTURE_CLEAR = 9,
  CTL_WAIT_SET = 10,
  CTL_WAIT_DECREMENT = 11,
  CTL_WAIT_CLEAR = 12,
  CTL_GEN_TOGGLE = 13,
  CTL_LM_SET = 14,
  CTL_LM_CLEAR = 15,
  CTL_LM_INIT_DONE = 16,
  CTL_LM_REMOVE_DONE = 17,
  CTL_FRAME_UPDATE = 18,
  CTL_PRED_TICK = 19,
  CTL_COUNT = 20,
  CTL_HOLD = 21,
  CTL_HOST_DROP = 22
};

// status counters
enum Counter : int {
  COUNT_UPDATES = 0,
  COUNT_STALE = 1,
  COUNT_SKIPPED = 2,
  COUNT_DISCARDED = 3,
  COUNT_UNREQUESTED = 4,
  COUNT_HOST_IGNORED = 5
};

// measurement entry fields
constexpr int MEAS_SLOT_LSB = 244;
constexpr int MEAS_KIND_LSB = 251;

// measurement entry kinds
constexpr int MEAS_KIND_MEASUREMENT = 0;
constexpr int MEAS_KIND_CAPTURED = 1;
constexpr int MEAS_KIND_FRAME = 2;

// command kinds, and the CMD flag that sends the host's command instead
constexpr int CMD_PREDICT = 0;
constexpr int CMD_CAPTURE = 1;
constexpr int CMD_RETIRE = 2;
constexpr uint32_t CMD_HOST = 1u << 2;
constexpr int HOST_COMMAND_W = 45;
constexpr int FIRST_SPARE_SLOT = 96;

// stream engine passes
enum Engine : int {
  ENG_PHT = 0,
  ENG_KSCALE = 1,
  ENG_XAXPY = 2,
  ENG_RANK1 = 3
};

// unit latencies in cycles from issue to the register write
constexpr int FMA_STAGES = 5;
constexpr int RECIP_STAGES = 8;
constexpr int CONVERT_STAGES = 2;
constexpr int LAT_FMA = FMA_STAGES + 1;
constexpr int LAT_RCP = RECIP_STAGES + 1;
constexpr int LAT_CONVERT = CONVERT_STAGES + 1;
constexpr int LAT_LOAD_STATE = 3;
constexpr int LAT_LOAD_COV = 4;
constexpr int LAT_IMMEDIATE = 1;
constexpr int BUSY_STORE_ELEMENT = 4;
constexpr int BUSY_STORE_PAIR = 7;

// stream engine pipeline: read at t, operands at t+2, lane start t+3, write t+9
constexpr int STREAM_WRITE_DELAY = 9;
constexpr int STREAM_LANE_START = 3;

// fixed registers
constexpr int REG_H = 16;
constexpr int REG_INV_S = 25;
constexpr int REG_GAIN = 26;
constexpr int REG_ZERO = 30;
constexpr int REG_ONE = 31;

// error-state sizes
constexpr int STATES = 87;
constexpr int PAIRS = 44;
constexpr int COV_WORDS = 1979;
constexpr int LANDMARKS = 24;
constexpr int VIEWS = 96;
constexpr int LM_STATE_BASE = 15;

// state store word addresses (bank = address bit 0)
constexpr int SS_PH = 0;
constexpr int SS_K = 44;
constexpr int SS_X = 89;
constexpr int SS_QUAT = 134;
constexpr int SS_RMAT = 136;
constexpr int SS_CAL = 144;
constexpr int SS_CFG = 176;
constexpr int SS_LMINIT = 192;
constexpr int SS_SCRATCH = 200;
constexpr int SS_HU = 232;
constexpr int SS_HV = 240;

// configuration words, FP32 value in the low half of SS_CFG + n
enum ConfigWord : int {
  CFG_S2 = 0,
  CFG_THRESHOLD = 1,
  CFG_GYRO_NOISE = 2,
  CFG_ACCEL_NOISE = 3,
  CFG_GRAVITY = 4,
  CFG_DT = 5,
  CFG_GYRO_WALK = 6,
  CFG_ACCEL_WALK = 7,
  CFG_LM_VARIANCE = 8,
  CFG_MIN_DEPTH = 9,
  CFG_WORDS = 10
};

// configuration reset values, FP32: 0.25, 16, 1e-6, 1e-3, 9.81, 1e-3, 1e-10, 1e-8, 1e-2, 0.1
constexpr uint32_t CONFIG_DEFAULTS[CFG_WORDS] = {0x3E800000u, 0x41800000u, 0x358637BDu, 0x3A83126Fu, 0x411CF5C3u,
                                                 0x3A83126Fu, 0x2EDBE6FFu, 0x322BCC77u, 0x3C23D70Au, 0x3DCCCCCDu};

// pose history: 64 poses of 4 words
constexpr int POSE_SLOTS = 64;
constexpr int POSE_WORDS = 4;

// prediction rounds a view waits for its measurement before it is predicted again
constexpr int VIEW_WAIT_ROUNDS = 3;

// covariance triangle, row i holds pairs floor(i/2)..43
constexpr int cov_row_base(int row) {
  int half = row >> 1;
  int below = (row & 1) ? half * half : half * (half - 1);
  return 44 * row - below;
}

}  // namespace filter_isa

#endif
