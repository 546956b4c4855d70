// Synthetic camera images and the pixel stream that carries them
#include "scene.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace {

uint32_t hash(uint32_t x, uint32_t y, uint32_t z) {
  uint32_t h = x * 0x9E3779B1u ^ y * 0x85EBCA77u ^ z * 0xC2B2AE3Du;
  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 12;
  h *= 0x297A2D39u;
  h ^= h >> 15;
  return h;
}

int lattice(int x, int y, uint32_t seed) {
  return int(hash(uint32_t(x), uint32_t(y), seed) % 701u) + 160;
}

}  // namespace

int texture(int cam, int frame, int row, int col, int dx16, int dy16, uint32_t seed) {
  // position in 1/16 pixel, then bilinear between lattice points 8 pixels apart
  long x = long(col) * 16 - long(frame) * dx16 + (1L << 20);
  long y = long(row) * 16 - long(frame) * dy16 + (1L << 20);
  long cell_x = x / 128;
  long cell_y = y / 128;
  long fx = x % 128;
  long fy = y % 128;
  uint32_t s = seed * 4 + uint32_t(cam);
  long v00 = lattice(int(cell_x), int(cell_y), s);
  long v10 = lattice(int(cell_x + 1), int(cell_y), s);
  long v01 = lattice(int(cell_x), int(cell_y + 1), s);
  long v11 = lattice(int(cell_x + 1), int(cell_y + 1), s);
  long top = v00 * (128 - fx) + v10 * fx;
  long bottom = v01 * (128 - fx) + v11 * fx;
  long value = (top * (128 - fy) + bottom * fy) / (128 * 128);
  if (value < 0) {
    value = 0;
  }
  if (value > 1023) {
    value = 1023;
  }
  return int(value);
}

PixelStream::PixelStream(const StreamSpec& spec, const Scene& scene) : spec_(spec), scene_(scene) {
  idle(spec.lead_in);
  if (spec.in_step()) {
    build_in_step();
  } else {
    build_out_of_step();
  }
}

void PixelStream::emit_line(int cam, int frame, int row, uint32_t timestamp) {
  Line line;
  line.cam = cam;
  line.frame = frame;
  line.frame_number = frame & 3;
  line.row = row;
  line.timestamp = timestamp;
  line.first_cycle = length_;

  // timestamp bytes, least significant first
  for (int b = 0; b < 4; b++) {
    uint32_t word = ((line.timestamp >> (8 * b)) & 0xFF) | (uint32_t(cam) << 10) | (1u << 16);
    words_.push_back(word);
    length_++;
  }

  // active pixels
  line.sol_cycle = length_;
  for (int col = 0; col < spec_.width; col++) {
    uint32_t word = uint32_t(scene_(cam, frame, row, col)) & 0x3FF;
    word |= uint32_t(cam) << 10;
    if (col == 0) {
      word |= 1u << 12;
    }
    if (col == spec_.width - 1) {
      word |= 1u << 13;
    }
    if (col == 0 && row == 0) {
      word |= 1u << 14;
    }
    if (col == spec_.width - 1 && row == spec_.rows - 1) {
      word |= 1u << 15;
    }
    words_.push_back(word);
    length_++;
  }
  line.eol_cycle = length_ - 1;
  lines_.push_back(line);
  idle(spec_.line_gap);
}

void PixelStream::build_in_step() {
  for (int frame = 0; frame < spec_.frames; frame++) {
    for (int row = 0; row < spec_.rows; row++) {
      for (int cam = 0; cam < 4; cam++) {
        if ((spec_.camera_mask >> cam) & 1) {
          uint32_t timestamp = spec_.time_base + uint32_t(frame) * spec_.frame_time + uint32_t(row) * spec_.line_time + uint32_t(cam);
          emit_line(cam, frame, row, timestamp);
        }
      }
    }
    idle(spec_.frame_gap);
  }
}

// Frame period p of camera c starts at slot p * period + phase[c], plus the
// delay of a late frame. A frame period is the in-step frame's length,
// active lines and gap, rounded up to whole slots, so a camera's own frames
// never overlap as long as a late frame's delay fits in the gap. The frame
// number counts the frames that a camera has sent, so after a dropped frame
// the camera's numbers lag those of the cameras that sent it.
void PixelStream::build_out_of_step() {
  int cameras = __builtin_popcount(unsigned(spec_.camera_mask));
  long sub_slot = 4 + spec_.width + spec_.line_gap;
  long slot = cameras * sub_slot;
  long period = (long(spec_.rows) * slot + spec_.frame_gap + slot - 1) / slot;

  auto delay = [&](int cam, int p) {
    long extra = 0;
    for (const FrameShift& shift : spec_.late) {
      if (shift.cam == cam && shift.period == p) {
        extra += shift.slots;
      }
    }
    return extra;
  };
  auto dropped = [&](int cam, int p) {
    for (const FrameShift& shift : spec_.dropped) {
      if (shift.cam == cam && shift.period == p) {
        return true;
      }
    }
    return false;
  };

  long last_slot = 0;
  for (int cam = 0; cam < 4; cam++) {
    for (int p = 0; p < spec_.frames; p++) {
      if (delay(cam, p) + spec_.rows > period) {
        std::fprintf(stderr, "camera %d: frame period %d starts too late to end before the next\n", cam, p);
        std::exit(1);
      }
      last_slot = std::max(last_slot, p * period + spec_.phase[cam] + delay(cam, p) + spec_.rows);
    }
  }

  int sent[4] = {0, 0, 0, 0};
  for (long t = 0; t < last_slot; t++) {
    for (int cam = 0; cam < 4; cam++) {
      if (!((spec_.camera_mask >> cam) & 1)) {
        continue;
      }
      int p = int((t - spec_.phase[cam]) / period);
      long start = long(p) * period + spec_.phase[cam] + delay(cam, p);
      long row = t - start;
      if (t < spec_.phase[cam] || p >= spec_.frames || row < 0 || row >= spec_.rows || dropped(cam, p)) {
        idle(sub_slot);
        continue;
      }
      if (row == 0) {
        sent[cam]++;
      }
      uint32_t timestamp = spec_.time_base + uint32_t(p) * spec_.frame_time + uint32_t(t - long(p) * period) * spec_.line_time + uint32_t(cam);
      emit_line(cam, sent[cam] - 1, int(row), timestamp);
    }
  }
  idle(spec_.frame_gap);
}

void PixelStream::idle(long cycles) {
  while (cycles > 0) {
    long run = cycles > 0xFFFFF ? 0xFFFFF : cycles;
    words_.push_back((1u << 23) | uint32_t(run));
    length_ += run;
    cycles -= run;
  }
}

int PixelStream::find(int cam, int frame, int row) const {
  for (size_t i = 0; i < lines_.size(); i++) {
    if (lines_[i].cam == cam && lines_[i].frame == frame && lines_[i].row == row) {
      return int(i);
    }
  }
  return -1;
}

long PixelStream::previous_eol(int index) const {
  for (int i = index - 1; i >= 0; i--) {
    if (lines_[i].cam == lines_[index].cam) {
      return lines_[i].eol_cycle;
    }
  }
  return 0;
}
