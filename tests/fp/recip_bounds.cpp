// Sweeps every mantissa through the reciprocal's fixed-point steps: the field widths of the RTL and a
// one-unit error bound against the correctly rounded quotient
#include "fp32.h"

#include <cstdint>
#include <cstdio>
#include <cstring>

int main()
{
  long failures = 0;
  long inexact = 0;
  for (uint32_t fraction = 0; fraction < (1u << 23); fraction++) {
    int64_t mantissa = (int64_t(1) << 23) | fraction;
    int64_t seed = fp_recip_seed(fraction >> 16);
    int64_t error_0 = (int64_t(1) << 33) - mantissa * seed;
    int64_t x_1 = (seed << 16) + ((seed * error_0) >> 17);
    int64_t error_1_full = (int64_t(1) << 49) - mantissa * x_1;
    int64_t error_1 = error_1_full >> 15;
    int64_t x_2 = (x_1 << 8) + ((x_1 * error_1) >> 26);

    bool widths_hold = seed >= 512 && seed < 1024 && error_0 >= -(int64_t(1) << 26) && error_0 < (int64_t(1) << 26) &&
                       x_1 >= 0 && x_1 < (int64_t(1) << 26) && error_1_full >= 0 && error_1 < (int64_t(1) << 19) &&
                       x_2 > (int64_t(1) << 33) && x_2 < (int64_t(1) << 34);

    uint32_t operand = (127u << 23) | fraction;
    float operand_value;
    std::memcpy(&operand_value, &operand, sizeof operand_value);
    float quotient = 1.0f / operand_value;
    uint32_t expected;
    std::memcpy(&expected, &quotient, sizeof expected);
    uint32_t result = fp_recip(operand);
    int64_t distance = int64_t(result) - int64_t(expected);
    if (distance != 0) {
      inexact++;
    }
    if (!widths_hold || distance > 1 || distance < -1) {
      if (failures < 10) {
        std::printf("mantissa %06x: seed %lld e0 %lld x1 %lld e1 %lld x2 %lld result %08x quotient %08x\n", fraction,
                    (long long)seed, (long long)error_0, (long long)x_1, (long long)error_1, (long long)x_2, result,
                    expected);
      }
      failures++;
    }
  }
  std::printf("reciprocal sweep: %d mantissas, %ld one unit off, %ld failures\n", 1 << 23, inexact, failures);
  std::printf(failures == 0 ? "RECIP SWEEP PASS\n" : "RECIP SWEEP FAIL\n");
  return failures == 0 ? 0 : 1;
}
