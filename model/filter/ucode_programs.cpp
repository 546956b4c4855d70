// Filter programs, written with the microcode assembler
#include "ucode_programs.h"

#include <vector>

namespace filter_isa {

namespace {

// scratch elements (state store word SS_SCRATCH + e/2, half e%2)
constexpr int E_OMEGA = 0;
constexpr int E_TIME = 6;
constexpr int E_COEF = 8;
constexpr int E_Z1 = 40;
constexpr int E_Z2 = 41;
constexpr int E_R1 = 42;
constexpr int E_R2 = 43;
constexpr int E_BA = 44;
constexpr int E_UREF = 45;
constexpr int E_VREF = 46;
constexpr int W_BODY = SS_SCRATCH + 24;
constexpr int E_BODY2 = 50;

// error-state indices
constexpr int S_THETA = 0;
constexpr int S_POS = 3;
constexpr int S_VEL = 6;
constexpr int S_GBIAS = 9;
constexpr int S_ABIAS = 12;

constexpr int ZERO = REG_ZERO;
constexpr int ONE = REG_ONE;

// one elementary factor of the transition: state a += g * state b
struct Factor {
  int a;
  int b;
  int coef;
};

void reset_program(Assembler &m) {
  m.label("reset");
  m.set_constant(REG_ZERO, 0.0f);
  m.set_constant(REG_ONE, 1.0f);
  m.li(28, 0.0f);
  m.li(29, 0.0f);

  // clear state store
  m.setx(6, 0);
  m.label("reset_state");
  m.stw(28, 0, 6);
  m.addx(6, 6, 1);
  m.br(CC_X_EQ, "reset_state", 6, 0, 0, true);

  // clear covariance, eight words a pass
  m.setx(6, 0);
  m.label("reset_cov");
  for (int k = 0; k < 8; k++) {
    m.stc(28, k, 6);
  }
  m.addx(6, 6, 1);
  m.br(CC_X_EQ, "reset_cov", 6, 0, 0, true);

  // identity attitude
  m.li(0, 1.0f);
  m.li(1, 0.0f);
  m.stw(0, SS_QUAT);
  m.stw(0, SS_RMAT);
  m.stw(0, SS_RMAT + 2);
  m.stw(0, SS_RMAT + 4);

  // configuration defaults
  for (int n = 0; n < CFG_WORDS; n++) {
    m.li_bits(0, CONFIG_DEFAULTS[n]);
    m.stw(0, SS_CFG + n);
  }

  // initial covariance of the IMU states
  const float variance[5] = {1.0e-4f, 1.0e-6f, 1.0e-2f, 1.0e-6f, 1.0e-3f};
  for (int group = 0; group < 5; group++) {
    m.li(2, variance[group]);
    for (int k = 0; k < 3; k++) {
      m.setx(5, 3 * group + k);
      m.stp(2, 5, 5);
    }
  }
  m.jmp("idle");
}

void idle_loop(Assembler &m) {
  m.label("idle");
  m.br(CC_HOST_WRITE, "host_write");
  m.br(CC_HOST_COMMAND, "host_command");
  m.br(CC_LM_INIT, "landmark_init");
  m.br(CC_LM_REMOVE, "landmark_remove");
  m.br(CC_IMU, "imu");
  m.br(CC_MEAS, "measurement");
  m.label("idle_repeat");
  m.jmp("idle");

  m.label("host_write");
  m.ctl(CTL_HOST_WRITE);
  m.jmp("idle");

  // outside host mode the host may command the spare slots only
  m.label("host_command");
  m.br(CC_HOST_ALLOWED, "host_send");
  m.ctl(CTL_HOST_DROP);
  m.ctl(CTL_COUNT, 0, COUNT_HOST_IGNORED);
  m.jmp("idle");
  m.label("host_send");
  m.host_cmd();
  m.jmp("idle");

  m.label("landmark_remove");
  m.inx(2, INX_LM_REMOVE);
  m.ctl(CTL_LM_CLEAR, 2);
  m.ctl(CTL_LM_REMOVE_DONE, 2);
  m.jmp("idle");
}

void landmark_init(Assembler &m) {
  m.label("landmark_init");
  m.inx(2, INX_LM_INIT);

  // position from the host's staging words
  m.ldw(0, SS_LMINIT);
  m.ldw(2, SS_LMINIT + 1);
  for (int k = 0; k < 3; k++) {
    m.ste(k, SS_X, LM_STATE_BASE + k, 2, true);
  }

  // clear the landmark's rows and set its variance
  m.ldcfg(4, CFG_LM_VARIANCE);
  for (int k = 0; k < 3; k++) {
    std::string loop = "lm_row_" + std::to_string(k);
    m.mul3x(5, 2, LM_STATE_BASE + k);
    m.setx(6, 0);
    m.label(loop);
    m.stp(ZERO, 5, 6);
    m.addx(6, 6, 1);
    m.br(CC_X_EQ, loop, 6, 0, STATES, true);
    m.stp(4, 5, 5);
  }

  // new generation for the landmark's four views
  m.shlx(7, 2, 2);
  for (int k = 0; k < 4; k++) {
    m.ctl(CTL_GEN_TOGGLE, 7);
    m.ctl(CTL_TEMPLATE_CLEAR, 7);
    m.ctl(CTL_WAIT_CLEAR, 7);
    m.addx(7, 7, 1);
  }
  m.ctl(CTL_LM_SET, 2);
  m.ctl(CTL_LM_INIT_DONE, 2);
  m.jmp("idle");
}

// q = normalize(q * (1, h)) with h in r0..r2
void quaternion_step(Assembler &m) {
  m.label("quaternion_step");
  m.ldw(4, SS_QUAT);
  m.ldw(6, SS_QUAT + 1);
  const int w = 4;
  const int x = 5;
  const int y = 6;
  const int z = 7;

  // product with the small rotation
  m.fma(8, x, 0, w, FMA_NEGA);
  m.fma(9, w, 0, x);
  m.fma(10, w, 1, y);
  m.fma(11, w, 2, z);
  m.fma(8, y, 1, 8, FMA_NEGA);
  m.fma(9, y, 2, 9);
  m.fma(10, z, 0, 10);
  m.fma(11, x, 1, 11);
  m.fma(8, z, 2, 8, FMA_NEGA);
  m.fma(9, z, 1, 9, FMA_NEGA);
  m.fma(10, x, 2, 10, FMA_NEGA);
  m.fma(11, y, 0, 11, FMA_NEGA);

  // one Newton step towards unit norm
  m.fma(12, 8, 8, ZERO);
  m.fma(12, 9, 9, 12);
  m.fma(12, 10, 10, 12);
  m.fma(12, 11, 11, 12);
  m.li(13, 0.5f);
  m.li(14, 1.5f);
  m.fma(15, 12, 13, 14, FMA_NEGA);
  m.fma(4, 8, 15, ZERO);
  m.fma(5, 9, 15, ZERO);
  m.fma(6, 10, 15, ZERO);
  m.fma(7, 11, 15, ZERO);
  m.stw(4, SS_QUAT);
  m.stw(6, SS_QUAT + 1);
  m.ret();
}

// rotation matrix from the stored quaternion
void rotation_from_quaternion(Assembler &m) {
  m.label("rotation");
  m.ldw(4, SS_QUAT);
  m.ldw(6, SS_QUAT + 1);
  m.li(8, 2.0f);

  // products
  m.fma(9, 5, 5, ZERO);
  m.fma(10, 6, 6, ZERO);
  m.fma(11, 7, 7, ZERO);
  m.fma(12, 5, 6, ZERO);
  m.fma(13, 5, 7, ZERO);
  m.fma(14, 6, 7, ZERO);
  m.fma(15, 4, 5, ZERO);
  m.fma(16, 4, 6, ZERO);
  m.fma(17, 4, 7, ZERO);

  // diagonal 1 - 2(..), off-diagonal 2(.. +- ..)
  m.fma(18, 10, 8, ONE, FMA_NEGA);
  m.fma(19, 12, 8, ZERO);
  m.fma(20, 13, 8, ZERO);
  m.fma(21, 12, 8, ZERO);
  m.fma(22, 9, 8, ONE, FMA_NEGA);
  m.fma(23, 14, 8, ZERO);
  m.fma(24, 13, 8, ZERO);
  m.fma(25, 14, 8, ZERO);
  m.fma(26, 9, 8, ONE, FMA_NEGA);
  m.fma(18, 11, 8, 18, FMA_NEGA);
  m.fma(19, 17, 8, 19, FMA_NEGA);
  m.fma(20, 16, 8, 20);
  m.fma(21, 17, 8, 21);
  m.fma(22, 11, 8, 22, FMA_NEGA);
  m.fma(23, 15, 8, 23, FMA_NEGA);
  m.fma(24, 16, 8, 24, FMA_NEGA);
  m.fma(25, 15, 8, 25);
  m.fma(26, 10, 8, 26, FMA_NEGA);
  m.li(27, 0.0f);
  for (int k = 0; k < 5; k++) {
    m.stw(18 + 2 * k, SS_RMAT + k);
  }
  m.ret();
}

// P(a,:) += g P(b,:) and the matching column, a = X4, b = X5, g = r20.
// Three elements a pass, the element (a,a) included. Element (a,a) must read P(a,b) before the pass
// that stores it, so it takes g*P(a,b) exactly as the diagonal's first term. That holds when the
// passes meet a before b, so factor_up serves a < b and factor_down serves a > b.
void factor_pass(Assembler &m) {
  for (int k = 0; k < 3; k++) {
    m.ldp(2 * k, 4, 6, 0, k);
    m.ldp(2 * k + 1, 5, 6, 0, k);
  }
  for (int k = 0; k < 3; k++) {
    m.fma(2 * k, 2 * k + 1, 20, 2 * k);
  }
  for (int k = 0; k < 3; k++) {
    m.stp(2 * k, 4, 6, 0, k);
  }
}

void elementary_factor(Assembler &m) {
  m.label("factor_up");
  m.setx(6, 0);
  m.label("factor_up_loop");
  factor_pass(m);
  m.addx(6, 6, 3);
  m.br(CC_X_EQ, "factor_up_loop", 6, 0, STATES, true);
  m.jmp("factor_diagonal");

  m.label("factor_down");
  m.setx(6, STATES - 3);
  m.label("factor_down_loop");
  factor_pass(m);
  m.addx(6, 6, 256 - 3);
  m.br(CC_X_EQ, "factor_down_loop", 6, 0, 256 - 3, true);

  // diagonal takes its second term from the new cross element
  m.label("factor_diagonal");
  m.ldp(0, 4, 4);
  m.ldp(1, 4, 5);
  m.fma(0, 20, 1, 0);
  m.stp(0, 4, 4);
  m.ret();
}

void imu_program(Assembler &m) {
  m.label("imu");
  for (int k = 0; k < 6; k++) {
    m.in(k, IN_GYRO_X + k);
  }
  m.in(6, IN_IMU_TIME);
  m.ctl(CTL_POP_IMU);
  for (int k = 0; k < 6; k++) {
    m.i2f(k, k);
  }

  // bias-corrected rates and accelerations
  m.li_bits(7, 0x39800000u);
  m.li_bits(8, 0x3A000000u);
  for (int k = 0; k < 6; k++) {
    m.lde(9 + k, SS_X, S_GBIAS + k);
  }
  for (int k = 0; k < 3; k++) {
    m.fma(k, k, 7, 9 + k, FMA_NEGC);
    m.fma(3 + k, 3 + k, 8, 12 + k, FMA_NEGC);
  }
  for (int k = 0; k < 4; k++) {
    m.stw(2 * k, SS_SCRATCH + k);
  }
  m.ldcfg(8, CFG_DT);
  for (int k = 0; k < 5; k++) {
    m.ldw(10 + 2 * k, SS_RMAT + k);
  }

  // transition coefficients: -dt R [a]x, -dt R, and -[w dt]x
  for (int i = 0; i < 3; i++) {
    int r0 = 10 + 3 * i;
    int r1 = r0 + 1;
    int r2 = r0 + 2;
    m.fma(20 + 3 * i, r1, 5, ZERO);
    m.fma(21 + 3 * i, r2, 3, ZERO);
    m.fma(22 + 3 * i, r0, 4, ZERO);
    m.fma(20 + 3 * i, r2, 4, 20 + 3 * i, FMA_NEGA);
    m.fma(21 + 3 * i, r0, 5, 21 + 3 * i, FMA_NEGA);
    m.fma(22 + 3 * i, r1, 3, 22 + 3 * i, FMA_NEGA);
  }
  for (int k = 0; k < 9; k++) {
    m.fma(20 + k, 20 + k, 8, ZERO, FMA_NEGA);
  }
  for (int k = 0; k < 9; k++) {
    m.ste(20 + k, SS_SCRATCH, E_COEF + k);
  }
  for (int k = 0; k < 9; k++) {
    m.fma(20 + k, 10 + k, 8, ZERO, FMA_NEGA);
  }
  for (int k = 0; k < 9; k++) {
    m.ste(20 + k, SS_SCRATCH, E_COEF + 9 + k);
  }
  m.fma(20, 2, 8, ZERO);
  m.fma(21, 1, 8, ZERO, FMA_NEGA);
  m.fma(22, 2, 8, ZERO, FMA_NEGA);
  m.fma(23, 0, 8, ZERO);
  m.fma(24, 1, 8, ZERO);
  m.fma(25, 0, 8, ZERO, FMA_NEGA);
  m.fma(26, 8, ONE, ZERO, FMA_NEGA);
  for (int k = 0; k < 7; k++) {
    m.ste(20 + k, SS_SCRATCH, E_COEF + 18 + k);
  }

  // velocity and position
  for (int i = 0; i < 3; i++) {
    m.fma(20 + i, 10 + 3 * i, 3, ZERO);
  }
  for (int i = 0; i < 3; i++) {
    m.fma(20 + i, 11 + 3 * i, 4, 20 + i);
  }
  for (int i = 0; i < 3; i++) {
    m.fma(20 + i, 12 + 3 * i, 5, 20 + i);
  }
  m.ldcfg(23, CFG_GRAVITY);
  m.fma(22, 23, ONE, 22, FMA_NEGA);
  for (int k = 0; k < 6; k++) {
    m.lde(24 + k, SS_X, S_POS + k);
  }
  for (int k = 0; k < 3; k++) {
    m.fma(24 + k, 27 + k, 8, 24 + k);
    m.fma(27 + k, 20 + k, 8, 27 + k);
  }
  for (int k = 0; k < 6; k++) {
    m.ste(24 + k, SS_X, S_POS + k);
  }

  // attitude
  m.li(9, 0.5f);
  m.fma(9, 8, 9, ZERO);
  for (int k = 0; k < 3; k++) {
    m.fma(k, k, 9, ZERO);
  }
  m.call("quaternion_step");
  m.call("rotation");

  // pose word
  m.ldw(4, SS_QUAT);
  m.ldw(6, SS_QUAT + 1);
  for (int k = 0; k < 3; k++) {
    m.lde(8 + k, SS_X, S_POS + k);
  }
  m.lde(11, SS_SCRATCH, E_TIME);
  for (int k = 0; k < 4; k++) {
    m.sth(4 + 2 * k, k);
  }
  m.ctl(CTL_PUSH_POSE);

  // covariance propagation, one elementary factor at a time
  std::vector<Factor> factors;
  for (int i = 0; i < 3; i++) {
    factors.push_back({S_POS + i, S_VEL + i, -1});
  }
  for (int i = 0; i < 3; i++) {
    for (int j = 0; j < 3; j++) {
      factors.push_back({S_VEL + i, S_THETA + j, E_COEF + 3 * i + j});
    }
  }
  for (int i = 0; i < 3; i++) {
    for (int j = 0; j < 3; j++) {
      factors.push_back({S_VEL + i, S_ABIAS + j, E_COEF + 9 + 3 * i + j});
    }
  }
  factors.push_back({0, 1, E_COEF + 18});
  factors.push_back({0, 2, E_COEF + 19});
  factors.push_back({1, 0, E_COEF + 20});
  factors.push_back({1, 2, E_COEF + 21});
  factors.push_back({2, 0, E_COEF + 22});
  factors.push_back({2, 1, E_COEF + 23});
  for (int i = 0; i < 3; i++) {
    factors.push_back({S_THETA + i, S_GBIAS + i, E_COEF + 24});
  }
  for (const Factor &factor : factors) {
    if (factor.coef < 0) {
      m.ldcfg(20, CFG_DT);
    } else {
      m.lde(20, SS_SCRATCH, factor.coef);
    }
    m.setx(4, factor.a);
    m.setx(5, factor.b);
    m.call(factor.a < factor.b ? "factor_up" : "factor_down");
  }

  // process noise on the diagonal
  const int noise[4] = {CFG_GYRO_NOISE, CFG_ACCEL_NOISE, CFG_GYRO_WALK, CFG_ACCEL_WALK};
  const int first[4] = {S_THETA, S_VEL, S_GBIAS, S_ABIAS};
  m.ldcfg(8, CFG_DT);
  for (int group = 0; group < 4; group++) {
    m.ldcfg(9, noise[group]);
    m.fma(10, 9, 8, ZERO);
    for (int k = 0; k < 3; k++) {
      m.setx(5, first[group] + k);
      m.ldp(0, 5, 5);
      m.fma(0, 10, ONE, 0);
      m.stp(0, 5, 5);
    }
  }

  // predictions every few IMU words, none in host mode
  m.ctl(CTL_PRED_TICK);
  m.br(CC_HOST_MODE, "idle");
  m.br(CC_PRED_DUE, "predict");
  m.jmp("idle");
}

// project landmark X2 into camera X3: u r26, v r27, X6 = 1 when in front
void project_point(Assembler &m) {
  m.label("project_uv");
  for (int k = 0; k < 3; k++) {
    m.lde(k, SS_X, S_POS + k);
  }
  for (int k = 0; k < 3; k++) {
    m.lde(3 + k, SS_X, LM_STATE_BASE + k, 2, true);
  }
  for (int k = 0; k < 3; k++) {
    m.fma(3 + k, k, ONE, 3 + k, FMA_NEGA);
  }
  for (int k = 0; k < 5; k++) {
    m.ldw(6 + 2 * k, SS_RMAT + k);
  }

  // body frame b = R' (L - p)
  for (int j = 0; j < 3; j++) {
    m.fma(16 + j, 6 + j, 3, ZERO);
  }
  for (int j = 0; j < 3; j++) {
    m.fma(16 + j, 9 + j, 4, 16 + j);
  }
  for (int j = 0; j < 3; j++) {
    m.fma(16 + j, 12 + j, 5, 16 + j);
  }
  m.stw(16, W_BODY);
  m.ste(18, SS_SCRATCH, E_BODY2);

  // camera frame pc = Rc (b - o)
  m.ldw(20, SS_CAL + 6, 3, 3);
  m.ldw(22, SS_CAL + 7, 3, 3);
  m.fma(0, 21, ONE, 16, FMA_NEGA);
  m.fma(1, 22, ONE, 17, FMA_NEGA);
  m.fma(2, 23, ONE, 18, FMA_NEGA);
  for (int k = 0; k < 4; k++) {
    m.ldw(6 + 2 * k, SS_CAL + 2 + k, 3, 3);
  }
  m.fma(3, 6, 0, ZERO);
  m.fma(4, 9, 0, ZERO);
  m.fma(5, 12, 0, ZERO);
  m.fma(3, 7, 1, 3);
  m.fma(4, 10, 1, 4);
  m.fma(5, 13, 1, 5);
  m.fma(3, 8, 2, 3);
  m.fma(4, 11, 2, 4);
  m.fma(5, 20, 2, 5);

  // depth check, then pixel position
  m.ldcfg(14, CFG_MIN_DEPTH);
  m.fma(15, 5, ONE, 14, FMA_NEGC);
  m.br(CC_R_NONPOS, "project_behind", 0, 15);
  m.rcp(19, 5);
  m.fma(21, 3, 19, ZERO);
  m.fma(22, 4, 19, ZERO);
  m.ldw(24, SS_CAL, 3, 3);
  m.ldw(16, SS_CAL + 1, 3, 3);
  m.fma(26, 24, 21, 16);
  m.fma(27, 25, 22, 17);
  m.setx(6, 1);
  m.ret();
  m.label("project_behind");
  m.setx(6, 0);
  m.ret();

  // measurement Jacobians of u and v, stored at SS_HU and SS_HV
  m.label("project");
  m.call("project_uv");
  m.br(CC_X_EQ, "project_done", 6, 0, 0);
  m.fma(0, 24, 19, ZERO);
  m.fma(1, 24, 21, ZERO);
  m.fma(2, 25, 19, ZERO);
  m.fma(3, 25, 22, ZERO);
  m.fma(1, 1, 19, ZERO, FMA_NEGA);
  m.fma(3, 3, 19, ZERO, FMA_NEGA);

  // through the camera rotation
  m.fma(14, 0, 6, ZERO);
  m.fma(15, 0, 7, ZERO);
  m.fma(16, 0, 8, ZERO);
  m.fma(17, 2, 9, ZERO);
  m.fma(18, 2, 10, ZERO);
  m.fma(19, 2, 11, ZERO);
  m.fma(14, 1, 12, 14);
  m.fma(15, 1, 13, 15);
  m.fma(16, 1, 20, 16);
  m.fma(17, 3, 12, 17);
  m.fma(18, 3, 13, 18);
  m.fma(19, 3, 20, 19);

  // landmark columns through the body rotation
  for (int k = 0; k < 5; k++) {
    m.ldw(4 + 2 * k, SS_RMAT + k);
  }
  for (int row = 0; row < 2; row++) {
    int base = 14 + 3 * row;
    for (int k = 0; k < 3; k++) {
      m.fma(20 + 3 * row + k, base, 4 + 3 * k, ZERO);
    }
    for (int k = 0; k < 3; k++) {
      m.fma(20 + 3 * row + k, base + 1, 5 + 3 * k, 20 + 3 * row + k);
    }
    for (int k = 0; k < 3; k++) {
      m.fma(20 + 3 * row + k, base + 2, 6 + 3 * k, 20 + 3 * row + k);
    }
  }

  // attitude columns w [b]x
  m.ldw(0, W_BODY);
  m.lde(2, SS_SCRATCH, E_BODY2);
  for (int row = 0; row < 2; row++) {
    int w0 = 14 + 3 * row;
    int w1 = w0 + 1;
    int w2 = w0 + 2;
    int out = 4 + 3 * row;
    m.fma(out, w1, 2, ZERO);
    m.fma(out + 1, w2, 0, ZERO);
    m.fma(out + 2, w0, 1, ZERO);
    m.fma(out, w2, 1, out, FMA_NEGA);
    m.fma(out + 1, w0, 2, out + 1, FMA_NEGA);
    m.fma(out + 2, w1, 0, out + 2, FMA_NEGA);
  }
  for (int k = 0; k < 6; k++) {
    m.fma(10 + k, 20 + k, ONE, ZERO, FMA_NEGA);
  }
  for (int row = 0; row < 2; row++) {
    int base = row == 0 ? SS_HU : SS_HV;
    for (int k = 0; k < 3; k++) {
      m.ste(4 + 3 * row + k, base, k);
      m.ste(10 + 3 * row + k, base, 3 + k);
      m.ste(20 + 3 * row + k, base, 6 + k);
    }
  }
  m.label("project_done");
  m.ret();
}

// scalar update with H in r16..r24, variance r27, innovation r28
void scalar_update(Assembler &m) {
  m.label("update");
  m.ctl(CTL_UPDATE_START);
  m.eng(ENG_PHT, 2);
  for (int k = 0; k < 6; k++) {
    m.lde(k, SS_PH, k);
  }
  for (int k = 0; k < 3; k++) {
    m.lde(6 + k, SS_PH, LM_STATE_BASE + k, 2, true);
  }

  // innovation variance in three chains
  m.fma(9, REG_H, 0, 27);
  m.fma(10, REG_H + 1, 1, ZERO);
  m.fma(11, REG_H + 2, 2, ZERO);
  for (int k = 3; k < 9; k++) {
    m.fma(9 + k % 3, REG_H + k, k, 9 + k % 3);
  }
  m.fma(9, 10, ONE, 9);
  m.fma(9, 11, ONE, 9);
  m.br(CC_R_NONPOS, "update_fail", 0, 9);
  m.rcp(REG_INV_S, 9);
  m.fma(REG_GAIN, REG_INV_S, 28, ZERO);

  // gain, state correction, covariance
  m.eng(ENG_KSCALE);
  m.eng(ENG_XAXPY);
  m.eng(ENG_RANK1);
  m.ctl(CTL_UPDATE_STOP);
  m.ctl(CTL_COUNT, 0, COUNT_UPDATES);
  m.ret();
  m.label("update_fail");
  m.ctl(CTL_UPDATE_STOP);
  m.ctl(CTL_COUNT, 0, COUNT_SKIPPED);
  m.ret();

  // fold the attitude error into the quaternion
  m.label("inject");
  for (int k = 0; k < 3; k++) {
    m.lde(k, SS_X, S_THETA + k);
  }
  m.li(3, 0.5f);
  for (int k = 0; k < 3; k++) {
    m.fma(k, k, 3, ZERO);
  }
  m.call("quaternion_step");
  for (int k = 0; k < 3; k++) {
    m.ste(ZERO, SS_X, S_THETA + k);
  }
  m.call("rotation");
  m.ret();
}

void measurement_program(Assembler &m) {
  m.label("measurement");
  m.br(CC_MEAS_FRAME, "frame_start");
  m.br(CC_MEAS_HOLD, "hold");
  m.inx(7, INX_MEAS_SLOT);
  m.inx(2, INX_MEAS_LANDMARK);
  m.inx(3, INX_MEAS_CAMERA);
  m.br(CC_MEAS_RESERVED, "discard");
  m.br(CC_MEAS_CAPTURE, "capture_done");
  m.br(CC_MEAS_FRESH, "stale", 0, 0, 0, true);
  m.ctl(CTL_WAIT_CLEAR, 7);
  m.br(CC_LM_VALID, "discard", 2, 0, 0, true);

  // fields to FP32
  m.in(0, IN_MOMENT_A);
  m.in(1, IN_MOMENT_B);
  m.in(2, IN_MOMENT_C);
  m.in(3, IN_SUM_RGX);
  m.in(4, IN_SUM_RGY);
  m.in(5, IN_TOP);
  m.in(6, IN_LEFT);
  m.ctl(CTL_POP_MEAS);
  for (int k = 0; k < 7; k++) {
    m.i2f(k, k);
  }
  m.li(7, 3.5f);
  m.fma(5, 5, ONE, 7);
  m.fma(6, 6, ONE, 7);
  m.ste(5, SS_SCRATCH, E_VREF);
  m.ste(6, SS_SCRATCH, E_UREF);
  m.li(8, -0.25f);
  m.ldcfg(9, CFG_S2);
  m.ldcfg(10, CFG_THRESHOLD);
  m.setx(4, 0);
  m.br(CC_R_ZERO, "second_only", 0, 0);

  // decorrelate: column + (b/a) row, then row
  m.rcp(11, 0);
  m.fma(12, 1, 11, ZERO);
  m.fma(13, 3, 11, ZERO);
  m.fma(14, 1, 12, 2, FMA_NEGA);
  m.fma(15, 9, 11, ZERO);
  m.fma(13, 13, 8, ZERO);
  m.fma(16, 14, ONE, 10, FMA_NEGC);
  m.ste(12, SS_SCRATCH, E_BA);
  m.ste(13, SS_SCRATCH, E_Z1);
  m.ste(15, SS_SCRATCH, E_R1);
  m.br(CC_R_NEG, "first_only", 0, 16);
  m.rcp(17, 14);
  m.fma(18, 12, 3, 4, FMA_NEGA);
  m.fma(18, 18, 17, ZERO);
  m.fma(18, 18, 8, ZERO);
  m.fma(19, 9, 17, ZERO);
  m.ste(18, SS_SCRATCH, E_Z2);
  m.ste(19, SS_SCRATCH, E_R2);
  m.jmp("first_update");
  m.label("first_only");
  m.ctl(CTL_COUNT, 0, COUNT_SKIPPED);
  m.setx(4, 1);

  // first update
  m.label("first_update");
  m.call("project");
  m.br(CC_X_EQ, "behind", 6, 0, 0);
  m.lde(0, SS_SCRATCH, E_UREF);
  m.lde(1, SS_SCRATCH, E_VREF);
  m.lde(12, SS_SCRATCH, E_BA);
  m.lde(2, SS_SCRATCH, E_Z1);
  m.fma(0, 26, ONE, 0, FMA_NEGA);
  m.fma(1, 27, ONE, 1, FMA_NEGA);
  m.fma(28, 12, 1, 0);
  m.fma(28, 2, ONE, 28);
  m.lde(27, SS_SCRATCH, E_R1);
  for (int k = 0; k < 5; k++) {
    m.ldw(REG_H + 2 * k, SS_HU + k);
  }
  for (int k = 0; k < 5; k++) {
    m.ldw(2 * k, SS_HV + k);
  }
  for (int k = 0; k < 5; k++) {
    m.vfma(REG_H + 2 * k, 2 * k, 12, REG_H + 2 * k);
  }
  m.call("update");
  m.call("inject");
  m.br(CC_X_EQ, "idle", 4, 0, 1);

  // second update, linearized again after the first
  m.label("second_update");
  m.call("project");
  m.br(CC_X_EQ, "behind", 6, 0, 0);
  m.lde(1, SS_SCRATCH, E_VREF);
  m.lde(2, SS_SCRATCH, E_Z2);
  m.fma(1, 27, ONE, 1, FMA_NEGA);
  m.fma(28, 2, ONE, 1);
  m.lde(27, SS_SCRATCH, E_R2);
  for (int k = 0; k < 5; k++) {
    m.ldw(REG_H + 2 * k, SS_HV + k);
  }
  m.call("update");
  m.call("inject");
  m.jmp("idle");

  // zero gradient across the column: the row alone
  m.label("second_only");
  m.ctl(CTL_COUNT, 0, COUNT_SKIPPED);
  m.fma(16, 2, ONE, 10, FMA_NEGC);
  m.br(CC_R_NEG, "both_skipped", 0, 16);
  m.rcp(17, 2);
  m.fma(18, 4, 17, ZERO);
  m.fma(18, 18, 8, ZERO);
  m.fma(19, 9, 17, ZERO);
  m.ste(18, SS_SCRATCH, E_Z2);
  m.ste(19, SS_SCRATCH, E_R2);
  m.jmp("second_update");
  m.label("both_skipped");
  m.ctl(CTL_COUNT, 0, COUNT_SKIPPED);
  m.jmp("idle");

  m.label("behind");
  m.ctl(CTL_COUNT, 0, COUNT_DISCARDED);
  m.jmp("idle");

  m.label("discard");
  m.ctl(CTL_COUNT, 0, COUNT_DISCARDED);
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");

  m.label("stale");
  m.ctl(CTL_COUNT, 0, COUNT_STALE);
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");

  // frame start: the camera's frame now being read out
  m.label("frame_start");
  m.ctl(CTL_FRAME_UPDATE);
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");

  // Entries for the host wait in the read-back buffer. A capture that the filter itself requested
  // ends there too, so that it does not count against the two outstanding captures forever.
  m.label("hold");
  m.ctl(CTL_HOLD);
  m.br(CC_MEAS_CAPTURE, "hold_capture");
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");
  m.label("hold_capture");
  m.inx(7, INX_MEAS_SLOT);
  m.ctl(CTL_CAPTURE_CLEAR, 7);
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");

  // capture complete: the template is usable unless the window left the image
  m.label("capture_done");
  m.br(CC_SLOT_CAPTURE, "capture_requested", 7);
  m.ctl(CTL_COUNT, 0, COUNT_UNREQUESTED);
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");
  m.label("capture_requested");
  m.ctl(CTL_CAPTURE_CLEAR, 7);
  m.br(CC_MEAS_FRESH, "stale", 0, 0, 0, true);
  m.in(0, IN_MOMENT_A);
  m.in(1, IN_MOMENT_C);
  m.i2f(0, 0);
  m.i2f(1, 1);
  m.fma(0, 0, ONE, 1);
  m.ctl(CTL_TEMPLATE_SET, 7);
  m.br(CC_R_ZERO, "capture_pop", 0, 0, 0, true);
  m.ctl(CTL_TEMPLATE_CLEAR, 7);

  // An empty template comes from a disabled camera or a flat window. The view waits some rounds before it is asked
  // again, so that the two captures go to other views meanwhile.
  m.ctl(CTL_WAIT_SET, 7, VIEW_WAIT_ROUNDS);
  m.label("capture_pop");
  m.ctl(CTL_POP_MEAS);
  m.jmp("idle");
}

// A round visits all 96 views once, starting at the view after the last one given a capture (X1, kept between rounds)
// and wrapping from view 95 to view 0, so the two captures go to the views without a usable template in turn and no
// group of views, such as those of a disabled camera, can take them in every round.
void prediction_program(Assembler &m) {
  m.label("predict");
  m.addx(7, 1, 0);
  m.addx(5, 1, 0);
  m.label("predict_view");
  m.shrx(2, 7, 2);
  m.andx(3, 7, 3);
  m.br(CC_LM_VALID, "predict_live", 2);
  m.br(CC_SLOT_TEMPLATE, "predict_next", 7, 0, 0, true);
  m.cmd(CMD_RETIRE, 7, 0, 0);
  m.ctl(CTL_TEMPLATE_CLEAR, 7);
  m.jmp("predict_next");

  m.label("predict_live");
  m.br(CC_SLOT_CAPTURE, "predict_next", 7);
  m.br(CC_SLOT_WAIT, "predict_project", 7, 0, 0, true);
  m.ctl(CTL_WAIT_DECREMENT, 7);
  m.jmp("predict_next");

  // patch must lie inside the image with a border for the capture window
  m.label("predict_project");
  m.call("project_uv");
  m.br(CC_X_EQ, "predict_next", 6, 0, 0);
  m.li(0, 4.5f);
  m.li(1, 1274.5f);
  m.li(2, 1018.5f);
  m.fma(3, 26, ONE, 0, FMA_NEGC);
  m.fma(4, 26, ONE, 1, FMA_NEGA);
  m.fma(5, 27, ONE, 0, FMA_NEGC);
  m.fma(6, 27, ONE, 2, FMA_NEGA);
  m.br(CC_R_NEG, "predict_next", 0, 3);
  m.br(CC_R_NEG, "predict_next", 0, 4);
  m.br(CC_R_NEG, "predict_next", 0, 5);
  m.br(CC_R_NEG, "predict_next", 0, 6);
  m.li(0, 3.5f);
  m.fma(1, 26, ONE, 0, FMA_NEGC);
  m.fma(2, 27, ONE, 0, FMA_NEGC);
  m.f2i(3, 1);
  m.f2i(4, 2);
  m.br(CC_SLOT_TEMPLATE, "predict_send", 7);
  m.br(CC_CAPTURE_ROOM, "predict_next", 0, 0, 0, true);
  m.cmd(CMD_CAPTURE, 7, 4, 3);
  m.ctl(CTL_CAPTURE_SET, 7);
  m.addx(1, 7, 1);
  m.br(CC_X_EQ, "predict_next", 1, 0, VIEWS, true);
  m.setx(1, 0);
  m.jmp("predict_next");
  m.label("predict_send");
  m.cmd(CMD_PREDICT, 7, 4, 3);
  m.ctl(CTL_WAIT_SET, 7, VIEW_WAIT_ROUNDS);

  m.label("predict_next");
  m.addx(7, 7, 1);
  m.br(CC_X_EQ, "predict_wrapped", 7, 0, VIEWS, true);
  m.setx(7, 0);
  m.label("predict_wrapped");
  m.br(CC_XY_EQ, "predict_view", 7, 0, 0, true, 5);
  m.jmp("idle");
}

}  // namespace

void build_programs(Assembler &m) {
  reset_program(m);
  idle_loop(m);
  landmark_init(m);
  quaternion_step(m);
  rotation_from_quaternion(m);
  elementary_factor(m);
  imu_program(m);
  project_point(m);
  scalar_update(m);
  measurement_program(m);
  prediction_program(m);
  m.finish();
}

}  // namespace filter_isa
