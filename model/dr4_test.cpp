// Diagonal-edge test of the measurement decorrelation: the patch offset's
// covariance must not shrink along the edge, which the template cannot see.
//
// We capture a template on a 45 degree edge and on a horizontal edge with the
// capture model, then apply one measurement to the 2x2 covariance of the
// patch offset (column, row) in FP32, once with the LDL' decorrelation and the
// zero-a rule, and once as two independent scalar updates. The first must
// keep the variance along the edge; the second is the fault the decorrelation
// removes, and it must show, or the test proves nothing.
#include <cmath>
#include <cstdio>
#include <cstring>

#include "fp/fp32.h"
#include "vision/vision_model.h"

namespace {

uint32_t bits_of(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return bits;
}

float value_of(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, 4);
  return value;
}

uint32_t mul(uint32_t a, uint32_t b) { return fp_fma(a, b, 0); }
uint32_t divide(uint32_t a, uint32_t b) { return mul(a, fp_recip(b)); }

struct Covariance {
  uint32_t p[2][2];
};

// P = P - K (P h')' with K = P h' / (h P h' + r)
void scalar_update(Covariance& cov, const uint32_t h[2], uint32_t r) {
  uint32_t ph[2];
  for (int i = 0; i < 2; i++) {
    ph[i] = fp_fma(cov.p[i][1], h[1], mul(cov.p[i][0], h[0]));
  }
  uint32_t s = fp_fma(h[1], ph[1], fp_fma(h[0], ph[0], r));
  uint32_t inverse = fp_recip(s);
  for (int i = 0; i < 2; i++) {
    uint32_t gain = mul(ph[i], inverse);
    for (int j = 0; j < 2; j++) {
      cov.p[i][j] = fp_fma(gain ^ 0x80000000u, ph[j], cov.p[i][j]);
    }
  }
}

// As the specification's Measurement update section gives it: skip the first
// update when a = 0, and the second when its information is below the
// threshold.
int decorrelated(Covariance& cov, uint32_t a, uint32_t b, uint32_t c, uint32_t s2, uint32_t threshold) {
  int updates = 0;
  if (value_of(a) == 0.0f) {
    if (value_of(c) >= value_of(threshold)) {
      uint32_t h[2] = {0, bits_of(1.0f)};
      scalar_update(cov, h, divide(s2, c));
      updates++;
    }
    return updates;
  }
  uint32_t ratio = divide(b, a);
  uint32_t h1[2] = {bits_of(1.0f), ratio};
  scalar_update(cov, h1, divide(s2, a));
  updates++;
  uint32_t rest = fp_fma(ratio ^ 0x80000000u, b, c);
  if (value_of(rest) >= value_of(threshold)) {
    uint32_t h2[2] = {0, bits_of(1.0f)};
    scalar_update(cov, h2, divide(s2, rest));
    updates++;
  }
  return updates;
}

void independent(Covariance& cov, uint32_t a, uint32_t c, uint32_t s2) {
  uint32_t column[2] = {bits_of(1.0f), 0};
  uint32_t row[2] = {0, bits_of(1.0f)};
  scalar_update(cov, column, divide(s2, a));
  scalar_update(cov, row, divide(s2, c));
}

double along(const Covariance& cov, double ex, double ey) {
  double norm = ex * ex + ey * ey;
  double p00 = value_of(cov.p[0][0]);
  double p01 = value_of(cov.p[0][1]);
  double p11 = value_of(cov.p[1][1]);
  return (ex * ex * p00 + 2 * ex * ey * p01 + ey * ey * p11) / norm;
}

Covariance initial() {
  Covariance cov;
  cov.p[0][0] = bits_of(4.0f);
  cov.p[1][1] = bits_of(4.0f);
  cov.p[0][1] = 0;
  cov.p[1][0] = 0;
  return cov;
}

}  // namespace

int main() {
  StreamSpec spec;
  spec.rows = 24;
  spec.width = 64;
  spec.frames = 1;
  spec.camera_mask = 0x3;
  // camera 0: edge along columns = rows + 20; camera 1: edge along row 12
  PixelStream stream(spec, [](int cam, int, int row, int col) {
    if (cam == 0) {
      return (col - row > 20) ? 900 : 100;
    }
    return row < 12 ? 150 : 870;
  });

  const uint32_t threshold = bits_of(1.0f);
  bool pass = true;

  struct Case {
    const char* name;
    int cam;
    int top;
    int left;
    double edge_x;
    double edge_y;
  };
  const Case cases[] = {
      {"45 degree edge", 0, 8, 24, 1.0, 1.0},
      {"horizontal edge (a = 0)", 1, 8, 20, 1.0, 0.0},
  };

  for (const Case& test : cases) {
    Template t = capture_template(stream, test.cam, 0, test.top, test.left);
    uint32_t a = fp_from_int(int32_t(t.a));
    uint32_t b = fp_from_int(t.b);
    uint32_t c = fp_from_int(int32_t(t.c));
    // residual variance that makes the across-edge update worth about 1 px^2
    uint32_t s2 = fp_from_int(int32_t(t.a + t.c) / 2);

    Covariance good = initial();
    int updates = decorrelated(good, a, b, c, s2, threshold);
    Covariance naive = initial();
    if (t.a != 0) {
      independent(naive, a, c, s2);
    }

    double before = along(initial(), test.edge_x, test.edge_y);
    double kept = along(good, test.edge_x, test.edge_y);
    double across = along(good, -test.edge_y, test.edge_x);
    double lost = along(naive, test.edge_x, test.edge_y);

    bool edge_kept = kept >= before * (1.0 - 1e-5);
    bool normal_shrinks = across < before * 0.9;
    bool fault_shows = test.cam != 0 || lost < before * 0.9;

    std::printf("%s: a %u b %d c %u, %d updates\n", test.name, t.a, t.b, t.c, updates);
    std::printf("  variance along the edge %.6f -> %.6f", before, kept);
    if (t.a != 0) {
      std::printf(" (independent updates: %.6f)", lost);
    }
    std::printf("\n");
    std::printf("  variance across the edge %.6f -> %.6f\n", before, across);
    std::printf("  %s\n", edge_kept && normal_shrinks && fault_shows ? "pass" : "FAIL");
    pass = pass && edge_kept && normal_shrinks && fault_shows;
  }

  std::printf("DR4 model test: %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
