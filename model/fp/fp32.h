// Bit-exact reference of the filter's FP32 units
#ifndef LOBELIA_FP32_H
#define LOBELIA_FP32_H

#include <cstdint>

// Canonical quiet NaN returned for every invalid operation and NaN input.
constexpr uint32_t FP_QUIET_NAN = 0x7FC00000u;

// Reciprocal seed table: 128 entries indexed by mantissa bits 22:16.
constexpr int FP_SEED_INDEX_BITS = 7;

// a*b + c with one rounding to nearest even; subnormal inputs and results become signed zero.
uint32_t fp_fma(uint32_t a, uint32_t b, uint32_t c);

// Table seed and two fixed-point Newton steps, rounded to nearest even from 34 fraction bits.
uint32_t fp_recip(uint32_t d);

// Signed integer to FP32, round to nearest even.
uint32_t fp_from_int(int32_t value);

// FP32 to signed 32-bit integer, round to nearest even, saturating; NaN gives INT32_MAX.
int32_t fp_to_int(uint32_t value);

// Seed for one table index, the same formula as the RTL's table.
uint32_t fp_recip_seed(uint32_t index);

#endif
