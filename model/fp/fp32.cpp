// Bit-exact reference of the filter's FP32 units
#include "fp32.h"

#include <cmath>
#include <cstring>

namespace {

uint32_t bits_of(float value)
{
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

float float_of(uint32_t bits)
{
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

uint32_t exponent_field(uint32_t bits)
{
  return (bits >> 23) & 0xFFu;
}

uint32_t flush_subnormal(uint32_t bits)
{
  if (exponent_field(bits) == 0) {
    return bits & 0x80000000u;
  }
  return bits;
}

bool is_nan(uint32_t bits)
{
  return exponent_field(bits) == 0xFFu && (bits & 0x7FFFFFu) != 0;
}

}  // namespace

// fma
// fmaf rounds once, including into the subnormal range; a subnormal result is then flushed, which is
// exactly the rule that the RTL applies at exponent field 0.
uint32_t fp_fma(uint32_t a, uint32_t b, uint32_t c)
{
  a = flush_subnormal(a);
  b = flush_subnormal(b);
  c = flush_subnormal(c);
  uint32_t result = bits_of(std::fmaf(float_of(a), float_of(b), float_of(c)));
  if (is_nan(result)) {
    return FP_QUIET_NAN;
  }
  return flush_subnormal(result);
}

// reciprocal seed
// Entry i is 2^10 over the midpoint of its interval, 1 + (i + 0.5) / 128, rounded to nearest:
// round(2^18 / (257 + 2i)), which lies between 513 and 1020.
uint32_t fp_recip_seed(uint32_t index)
{
  uint32_t divisor = 257u + 2u * index;
  return ((1u << 19) + divisor) / (2u * divisor);
}

// reciprocal
// All steps are integer arithmetic on the mantissa d = D / 2^23 in [1, 2):
//   seed        x0 = S / 2^10
//   step 1      E0 = 2^33 - D*S                    (e0 = 1 - d*x0, 33 fraction bits, |E0| < 2^26)
//               X1 = S*2^16 + floor(S*E0 / 2^17)   (x1, 26 fraction bits)
//   step 2      E1 = floor((2^49 - D*X1) / 2^15)   (e1 = 1 - d*x1, 34 fraction bits, 0 <= E1 < 2^20)
//               X2 = X1*2^8 + floor(X1*E1 / 2^26)  (x2, 34 fraction bits, 2^33 < X2 < 2^34)
// The bounds hold for every mantissa (the unit test sweeps all 2^23), so X1 fits 26 bits and x2 lies in
// (0.5, 1). 2*x2 is rounded to 24 bits with ties to even. The result exponent field
// is 253 - e, or 254 - e when the rounded mantissa reaches 2; a field of 0 or less gives signed zero.
uint32_t fp_recip(uint32_t d)
{
  uint32_t sign = d & 0x80000000u;
  uint32_t exponent = exponent_field(d);
  uint32_t fraction = d & 0x7FFFFFu;
  if (exponent == 0xFFu) {
    return fraction != 0 ? FP_QUIET_NAN : sign;
  }
  if (exponent == 0) {
    return sign | 0x7F800000u;
  }

  int64_t mantissa = (int64_t(1) << 23) | fraction;
  int64_t seed = fp_recip_seed(fraction >> 16);
  int64_t error_0 = (int64_t(1) << 33) - mantissa * seed;
  int64_t x_1 = (seed << 16) + ((seed * error_0) >> 17);
  int64_t error_1 = ((int64_t(1) << 49) - mantissa * x_1) >> 15;
  int64_t x_2 = (x_1 << 8) + ((x_1 * error_1) >> 26);

  int64_t result_exponent = 253 - int64_t(exponent);
  int64_t kept = x_2 >> 10;
  int64_t round_bit = (x_2 >> 9) & 1;
  bool sticky = (x_2 & 0x1FF) != 0;
  if (round_bit && (sticky || (kept & 1))) {
    kept += 1;
  }
  if (kept >> 24) {
    kept >>= 1;
    result_exponent += 1;
  }
  if (result_exponent <= 0) {
    return sign;
  }
  return sign | (uint32_t(result_exponent) << 23) | (uint32_t(kept) & 0x7FFFFFu);
}

// integer to float
uint32_t fp_from_int(int32_t value)
{
  return bits_of(static_cast<float>(value));
}

// float to integer
int32_t fp_to_int(uint32_t value)
{
  uint32_t sign = value >> 31;
  uint32_t exponent = exponent_field(value);
  uint32_t fraction = value & 0x7FFFFFu;
  if (exponent == 0xFFu && fraction != 0) {
    return INT32_MAX;
  }
  if (exponent >= 158) {
    return sign ? INT32_MIN : INT32_MAX;
  }
  if (exponent < 126) {
    return 0;
  }

  uint64_t mantissa = (uint64_t(1) << 23) | fraction;
  uint64_t magnitude;
  if (exponent >= 150) {
    magnitude = mantissa << (exponent - 150);
  } else {
    int shift = 150 - int(exponent);
    uint64_t kept = mantissa >> shift;
    uint64_t round_bit = (mantissa >> (shift - 1)) & 1;
    bool sticky = (mantissa & ((uint64_t(1) << (shift - 1)) - 1)) != 0;
    if (round_bit && (sticky || (kept & 1))) {
      kept += 1;
    }
    magnitude = kept;
  }
  int64_t signed_value = sign ? -int64_t(magnitude) : int64_t(magnitude);
  return int32_t(signed_value);
}
