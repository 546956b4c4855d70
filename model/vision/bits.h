// Wide words and hex output for the model
#ifndef LOBELIA_BITS_H
#define LOBELIA_BITS_H

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

// A little-endian word of any width, in 64-bit limbs.
class Bits {
 public:
  explicit Bits(int width = 64) : width_(width), limbs_((width + 63) / 64, 0) {}

  int width() const { return width_; }

  void set(int lsb, int count, uint64_t value) {
    for (int i = 0; i < count; i++) {
      set_bit(lsb + i, (value >> i) & 1);
    }
  }

  uint64_t get(int lsb, int count) const {
    uint64_t value = 0;
    for (int i = 0; i < count; i++) {
      value |= uint64_t(bit(lsb + i)) << i;
    }
    return value;
  }

  int64_t get_signed(int lsb, int count) const {
    uint64_t value = get(lsb, count);
    if (count < 64 && ((value >> (count - 1)) & 1)) {
      value |= ~uint64_t(0) << count;
    }
    return int64_t(value);
  }

  void set_bit(int index, bool value) {
    uint64_t mask = uint64_t(1) << (index % 64);
    if (value) {
      limbs_[index / 64] |= mask;
    } else {
      limbs_[index / 64] &= ~mask;
    }
  }

  bool bit(int index) const { return (limbs_[index / 64] >> (index % 64)) & 1; }

  bool operator==(const Bits& other) const { return width_ == other.width_ && limbs_ == other.limbs_; }
  bool operator<(const Bits& other) const { return hex() < other.hex(); }

  std::string hex() const {
    int digits = (width_ + 3) / 4;
    std::string text(digits, '0');
    for (int d = 0; d < digits; d++) {
      int value = int(get(4 * d, (4 * d + 4 <= width_) ? 4 : width_ - 4 * d));
      text[digits - 1 - d] = "0123456789abcdef"[value];
    }
    return text;
  }

 private:
  int width_;
  std::vector<uint64_t> limbs_;
};

// Two's-complement wrap of a value to a field width.
inline int64_t wrap_signed(int64_t value, int width) {
  uint64_t mask = (width >= 64) ? ~uint64_t(0) : ((uint64_t(1) << width) - 1);
  uint64_t bits = uint64_t(value) & mask;
  if (width < 64 && ((bits >> (width - 1)) & 1)) {
    bits |= ~mask;
  }
  return int64_t(bits);
}

inline uint64_t wrap_unsigned(int64_t value, int width) {
  uint64_t mask = (width >= 64) ? ~uint64_t(0) : ((uint64_t(1) << width) - 1);
  return uint64_t(value) & mask;
}

// Arithmetic shift right, as >>> on a signed vector.
inline int64_t shift_right_signed(int64_t value, int amount) {
  return value >= 0 ? (value >> amount) : -((-value + (int64_t(1) << amount) - 1) >> amount);
}

#endif
