// Assembler for the filter sequencer's microcode
#ifndef LOBELIA_UCODE_ASM_H
#define LOBELIA_UCODE_ASM_H

#include <cstdint>
#include <cstring>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "filter_isa.h"

namespace filter_isa {

inline uint32_t float_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

class Assembler {
 public:
  std::vector<uint64_t> rom;
  std::vector<std::string> text;

  void label(const std::string &name) {
    if (labels_.count(name)) {
      throw std::runtime_error("label defined twice: " + name);
    }
    labels_[name] = static_cast<int>(rom.size());
  }

  int address(const std::string &name) const {
    auto found = labels_.find(name);
    if (found == labels_.end()) {
      throw std::runtime_error("undefined label: " + name);
    }
    return found->second;
  }

  // arithmetic
  void fma(int d, int a, int b, int c, uint32_t flags = 0) {
    check_write(d);
    if (flags & FMA_VEC) {
      check_write(d | 1);
    }
    emit(OP_FMA, d, a, b, c, 0, 0, flags, "fma");
  }
  void vfma(int d, int a, int b, int c, uint32_t flags = 0) { fma(d, a, b, c, flags | FMA_VEC); }
  void rcp(int d, int a) { check_write(d); emit(OP_RCP, d, a, 0, 0, 0, 0, 0, "rcp"); }
  void i2f(int d, int a) { check_write(d); emit(OP_I2F, d, a, 0, 0, 0, 0, 0, "i2f"); }
  void f2i(int d, int a) { check_write(d); emit(OP_F2I, d, a, 0, 0, 0, 0, 0, "f2i"); }
  void li(int d, float value) { li_bits(d, float_bits(value)); }
  void li_bits(int d, uint32_t bits) { check_write(d); emit(OP_LI, d, 0, 0, 0, 0, 0, bits, "li"); }
  void set_constant(int d, float value) { emit(OP_LI, d, 0, 0, 0, 0, 0, float_bits(value), "li"); }

  // state store words: address = base + (X[x] << shift)
  void ldw(int d, int base, int x = 0, int shift = 0) {
    check_write(d);
    check_write(d | 1);
    emit(OP_LDW, d, 0, 0, 0, x, 0, word_imm(base, shift), "ldw");
  }
  void stw(int a, int base, int x = 0, int shift = 0) {
    emit(OP_STW, 0, a, 0, 0, x, 0, word_imm(base, shift), "stw");
  }

  // state store elements: e = offset + X[x] (or 3*X[x]); word base + e/2, half e%2
  void lde(int d, int base, int offset, int x = 0, bool triple = false) {
    check_write(d);
    emit(OP_LDE, d, 0, 0, 0, x, 0, element_imm(base, offset, triple, false), "lde");
  }
  void ste(int a, int base, int offset, int x = 0, bool triple = false) {
    emit(OP_STE, 0, a, 0, 0, x, 0, element_imm(base, offset, triple, false), "ste");
  }
  void ldcfg(int d, int word) { lde(d, SS_CFG, 2 * word); }

  // covariance elements: i = ioffset + X[x], j = joffset + X[y]
  void ldp(int d, int x, int y, int ioffset = 0, int joffset = 0, bool raw = false) {
    check_write(d);
    emit(OP_LDP, d, 0, 0, 0, x, y, element_imm(ioffset, joffset, false, raw), "ldp");
  }
  void stp(int a, int x, int y, int ioffset = 0, int joffset = 0) {
    emit(OP_STP, 0, a, 0, 0, x, y, element_imm(ioffset, joffset, false, false), "stp");
  }
  void stc(int a, int base, int x) { emit(OP_STC, 0, a, 0, 0, x, 0, static_cast<uint32_t>(base), "stc"); }
  void sth(int a, int word) { emit(OP_STH, 0, a, 0, 0, 0, 0, static_cast<uint32_t>(word), "sth"); }

  // index registers: X[x] = f(X[y]) + value
  void setx(int x, int value) { emit(OP_SETX, 0, 0, 0, 0, x, 0, static_cast<uint32_t>(value & 0xFF), "setx"); }
  void addx(int x, int y, int value) { emit(OP_ADDX, 0, 0, 0, 0, x, y, addx_imm(0, 0, value), "addx"); }
  void shlx(int x, int y, int shift, int value = 0) { emit(OP_ADDX, 0, 0, 0, 0, x, y, addx_imm(0, shift, value), "shlx"); }
  void shrx(int x, int y, int shift) { emit(OP_ADDX, 0, 0, 0, 0, x, y, addx_imm(1, shift, 0), "shrx"); }
  void andx(int x, int y, int mask) { emit(OP_ADDX, 0, 0, 0, 0, x, y, addx_imm(2, 0, mask), "andx"); }
  void mul3x(int x, int y, int value) { emit(OP_ADDX, 0, 0, 0, 0, x, y, addx_imm(3, 0, value), "mul3x"); }
  void inx(int x, int field) { emit(OP_INX, 0, 0, 0, 0, x, 0, static_cast<uint32_t>(field), "inx"); }
  void in(int d, int field) { check_write(d); emit(OP_IN, d, 0, 0, 0, 0, 0, static_cast<uint32_t>(field), "in"); }

  // control flow
  void br(int cond, const std::string &target, int x = 0, int a = 0, int value = 0, bool invert = false, int y = 0) {
    uint32_t imm = (static_cast<uint32_t>(cond) << BR_COND_LSB) | (static_cast<uint32_t>(value & 0xFF) << BR_VALUE_LSB);
    if (invert) {
      imm |= BR_INVERT;
    }
    fixups_.push_back({static_cast<int>(rom.size()), target});
    emit(OP_BR, 0, a, 0, 0, x, y, imm, "br");
  }
  void jmp(const std::string &target) { br(CC_ALWAYS, target); }
  void call(const std::string &target) {
    fixups_.push_back({static_cast<int>(rom.size()), target});
    emit(OP_CALL, 0, 0, 0, 0, 0, 0, 0, "call");
  }
  void ret() { emit(OP_RET, 0, 0, 0, 0, 0, 0, 0, "ret"); }

  // ports, tables and engines
  void cmd(int kind, int x, int top, int left) { emit(OP_CMD, 0, top, left, 0, x, 0, static_cast<uint32_t>(kind), "cmd"); }
  void host_cmd() { emit(OP_CMD, 0, 0, 0, 0, 0, 0, CMD_HOST, "cmd"); }
  void ctl(int op, int x = 0, int argument = 0) {
    emit(OP_CTL, 0, 0, 0, 0, x, 0, static_cast<uint32_t>(op | (argument << 8)), "ctl");
  }
  void eng(int kind, int x = 0) { emit(OP_ENG, 0, 0, 0, 0, x, 0, static_cast<uint32_t>(kind), "eng"); }

  void finish() {
    for (const auto &fixup : fixups_) {
      rom[fixup.at] |= static_cast<uint64_t>(address(fixup.target));
    }
    if (rom.size() > static_cast<size_t>(ROM_DEPTH)) {
      throw std::runtime_error("microcode does not fit the ROM");
    }
  }

 private:
  struct Fixup {
    int at;
    std::string target;
  };
  std::map<std::string, int> labels_;
  std::vector<Fixup> fixups_;

  static void check_write(int d) {
    if (d == REG_ZERO || d == REG_ONE) {
      throw std::runtime_error("constant register written");
    }
  }
  static uint32_t word_imm(int base, int shift) {
    return static_cast<uint32_t>((base & 0xFF) | (shift << 8));
  }
  static uint32_t element_imm(int low, int high, bool triple, bool raw) {
    uint32_t imm = static_cast<uint32_t>((low & 0xFF) | ((high & 0xFF) << 8));
    if (triple) {
      imm |= ELEM_TRIPLE;
    }
    if (raw) {
      imm |= ELEM_RAW;
    }
    return imm;
  }
  static uint32_t addx_imm(int mode, int shift, int value) {
    return static_cast<uint32_t>((value & 0xFF) | (shift << 8) | (mode << 10));
  }
  void emit(int op, int d, int a, int b, int c, int x, int y, uint32_t imm, const char *name) {
    uint64_t word = (static_cast<uint64_t>(op) << OP_LSB) | (static_cast<uint64_t>(d) << D_LSB) |
                    (static_cast<uint64_t>(a) << A_LSB) | (static_cast<uint64_t>(b) << B_LSB) |
                    (static_cast<uint64_t>(c) << C_LSB) | (static_cast<uint64_t>(x) << X_LSB) |
                    (static_cast<uint64_t>(y) << Y_LSB) | imm;
    rom.push_back(word);
    text.push_back(name);
  }
};

}  // namespace filter_isa

#endif
