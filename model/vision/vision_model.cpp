// Transaction-level model of the vision side on pclk
#include "vision_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

using namespace layout;

namespace {

std::string format(const char* pattern, long a, long b = 0, long c = 0, long d = 0, long e = 0) {
  char text[256];
  std::snprintf(text, sizeof text, pattern, a, b, c, d, e);
  return text;
}

bool outside_image(int top, int left) {
  return top < 1 || top > 1015 || left < 1 || left > 1271;
}

}  // namespace

uint64_t Prediction::pack() const {
  Bits bits(64);
  bits.set(kCameraLsb, 2, uint64_t(camera));
  bits.set(kFrameLsb, 2, uint64_t(frame));
  bits.set(kGenerationBit, 1, uint64_t(generation));
  bits.set(kTopLsb, 10, uint64_t(top));
  bits.set(kLeftLsb, 11, uint64_t(left));
  bits.set(kDriftLsb, 10, wrap_unsigned(drift, 10));
  return bits.get(0, 36);
}

Prediction Prediction::unpack(uint64_t value) {
  Bits bits(64);
  bits.set(0, 36, value);
  Prediction p;
  p.camera = int(bits.get(kCameraLsb, 2));
  p.frame = int(bits.get(kFrameLsb, 2));
  p.generation = int(bits.get(kGenerationBit, 1));
  p.top = int(bits.get(kTopLsb, 10));
  p.left = int(bits.get(kLeftLsb, 11));
  p.drift = int(bits.get_signed(kDriftLsb, 10));
  return p;
}

uint64_t make_command(int kind, int slot, const Prediction& prediction) {
  uint64_t entry = uint64_t(kind) & 3;
  entry |= (uint64_t(slot) & 0x7F) << kCommandSlotLsb;
  if (kind != kKindRetire) {
    entry |= prediction.pack() << kCommandPredLsb;
  }
  return entry;
}

Bits Template::row_word(int row) const {
  Bits word(192);
  for (int j = 0; j < 8; j++) {
    word.set(8 * j, 8, intensity[row][j]);
    word.set(64 + 8 * j, 8, uint8_t(gx[row][j]));
    word.set(128 + 8 * j, 8, uint8_t(gy[row][j]));
  }
  return word;
}

Template capture_template(const PixelStream& stream, int cam, int frame, int top, int left) {
  Template t;
  if (outside_image(top, left)) {
    return t;
  }
  int64_t a = 0;
  int64_t b = 0;
  int64_t c = 0;
  for (int k = 0; k < 8; k++) {
    for (int j = 0; j < 8; j++) {
      int y = top + k;
      int x = left + j;
      int centre = stream.pixel_at(cam, frame, y, x);
      int dx = stream.pixel_at(cam, frame, y, x + 1) - stream.pixel_at(cam, frame, y, x - 1);
      int dy = stream.pixel_at(cam, frame, y + 1, x) - stream.pixel_at(cam, frame, y - 1, x);
      t.intensity[k][j] = uint8_t(centre >> 2);
      t.gx[k][j] = int8_t(shift_right_signed(dx, 3));
      t.gy[k][j] = int8_t(shift_right_signed(dy, 3));
      a += t.gx[k][j] * t.gx[k][j];
      b += t.gx[k][j] * t.gy[k][j];
      c += t.gy[k][j] * t.gy[k][j];
    }
  }
  t.a = uint32_t(a);
  t.b = int32_t(b);
  t.c = uint32_t(c);
  return t;
}

VisionModel::VisionModel(const PixelStream& stream, int lanes) : stream_(stream), lanes_(lanes) {
  const auto& lines = stream_.lines();
  for (size_t i = 0; i < lines.size(); i++) {
    schedule(lines[i].first_cycle, Kind::LineStart, long(i));
    schedule(lines[i].eol_cycle + kRowLatency, Kind::LineEnd, long(i));
  }
}

void VisionModel::schedule(long cycle, Kind kind, long index) {
  events_.emplace(std::make_pair(cycle, sequence_++), Event{kind, index});
}

void VisionModel::command(long cycle, uint64_t entry) {
  commands_.push_back(entry);
  schedule(cycle, Kind::Command, long(commands_.size() - 1));
}

void VisionModel::camera_mask(long cycle, int mask) {
  masks_.push_back(mask & 0xF);
  mask_cycles_.push_back(cycle);
  schedule(cycle, Kind::Mask, long(masks_.size() - 1));
}

void VisionModel::run_until(long cycle) {
  while (!events_.empty() && events_.begin()->first.first <= cycle) {
    auto it = events_.begin();
    long when = it->first.first;
    Event event = it->second;
    events_.erase(it);
    now_ = when;
    switch (event.kind) {
      case Kind::Command:
        command_queue_.push_back(commands_[size_t(event.index)]);
        if (command_queue_.size() > kFifoEntries) {
          errors_.push_back(format("cycle %ld: more than %ld commands wait, beyond the command FIFO", when, long(kFifoEntries)));
        }
        drain_commands(when);
        break;
      case Kind::LineStart:
        line_start(int(event.index));
        break;
      case Kind::LineEnd:
        line_end(int(event.index));
        break;
      case Kind::Mask:
        mask_ = masks_[size_t(event.index)];
        note(when, format("camera enable mask %lx", mask_));
        break;
    }
    send(when);
  }
  now_ = std::max(now_, cycle);
}

void VisionModel::run_all() {
  run_until(stream_.length() + 100000);
}

void VisionModel::note(long cycle, const std::string& text) {
  decisions_.push_back({cycle, text});
}

void VisionModel::ambiguous(long cycle, const std::string& text) {
  ambiguities_.push_back(format("cycle %ld: ", cycle) + text);
}

// A capture request that finds both engines busy holds the command FIFO, so
// every command behind it waits too.
void VisionModel::drain_commands(long cycle) {
  while (!command_queue_.empty()) {
    uint64_t entry = command_queue_.front();
    if ((entry & 3) == uint64_t(kKindCapture) && engines_[0].busy && engines_[1].busy) {
      return;
    }
    command_queue_.pop_front();
    apply_command(cycle, entry);
  }
}

void VisionModel::finish() {
  if (!command_queue_.empty()) {
    errors_.push_back(format("%ld commands still wait at the end of the stream", long(command_queue_.size())));
  }
  for (const auto& engine : engines_) {
    if (engine.busy) {
      errors_.push_back(format("slot %ld: capture never completes", engine.slot));
    }
  }
}

void VisionModel::apply_command(long cycle, uint64_t entry) {
  int kind = int(entry & 3);
  int slot = int((entry >> kCommandSlotLsb) & 0x7F);
  Prediction p = Prediction::unpack(entry >> kCommandPredLsb);
  Slot& s = slots_[slot];
  long window = kRowLatency + kGuard;

  if (std::labs(cycle - s.last_change) < window || (s.accumulating && std::labs(cycle - s.expected_done) < window)) {
    ambiguous(cycle, format("command kind %ld for slot %ld meets the slot's patch completion or send", kind, slot));
  }

  if (kind == kKindPredict || kind == kKindRetire) {
    // the header compare for a matching line may sample before or after us
    const Prediction& h = (kind == kKindPredict) ? p : s.header;
    const auto& lines = stream_.lines();
    for (size_t i = 0; i < lines.size(); i++) {
      const Line& line = lines[i];
      if (line.cam == h.camera && line.frame_number == h.frame && line.row == h.top) {
        long open = stream_.previous_eol(int(i)) - kGuard;
        long close = line.sol_cycle + kGuard;
        if (cycle >= open && cycle <= close) {
          ambiguous(cycle, format("command kind %ld for slot %ld lands while line %ld of camera %ld is planned", kind, slot, h.top, h.camera));
        }
      }
    }
  }

  if (kind == kKindPredict) {
    bool capturing = false;
    for (const auto& engine : engines_) {
      capturing = capturing || (engine.busy && engine.slot == slot);
    }
    if (s.accumulating || s.done || capturing) {
      counters_.discarded_predictions++;
      const char* reason = s.accumulating ? "accumulating" : (s.done ? "unsent sums" : "capture under way");
      note(cycle, format("slot %ld: prediction discarded, ", slot) + reason);
      return;
    }
    s.header = p;
    s.valid = true;
    for (auto& sum : s.sums) {
      sum = 0;
    }
    note(cycle, format("slot %ld: predicted camera %ld frame %ld top %ld left %ld", slot, p.camera, p.frame, p.top, p.left));
  } else if (kind == kKindCapture) {
    // a capture retires the slot first
    s.valid = false;
    s.accumulating = false;
    s.done = false;
    accept_capture(cycle, slot, p);
  } else if (kind == kKindRetire) {
    s.valid = false;
    s.accumulating = false;
    s.done = false;
    note(cycle, format("slot %ld: retired", slot));
  } else {
    errors_.push_back(format("cycle %ld: command kind 3 is not defined", cycle));
  }
}

void VisionModel::accept_capture(long cycle, int slot, const Prediction& request) {
  for (auto& engine : engines_) {
    if (engine.busy) {
      continue;
    }
    engine.busy = true;
    engine.capturing = false;
    engine.slot = slot;
    engine.request = request;
    engine.accepted = cycle;
    note(cycle, format("slot %ld: capture accepted", slot));

    for (long changed : mask_cycles_) {
      if (std::labs(changed - cycle) < kGuard) {
        ambiguous(cycle, format("capture of slot %ld accepted as the camera enable mask is written", slot));
      }
    }
    if (outside_image(request.top, request.left)) {
      complete_zero(cycle, engine);
      note(cycle, format("slot %ld: capture window outside the image, zero template", slot));
    } else if (!((mask_ >> request.camera) & 1)) {
      complete_zero(cycle, engine);
      note(cycle, format("slot %ld: capture for disabled camera %ld, zero template", slot, long(request.camera)));
    }
    return;
  }
}

// A capture with no pixels completes at once with a zero template, zero
// moments and a zero timestamp.
void VisionModel::complete_zero(long cycle, Engine& engine) {
  Slot& s = slots_[engine.slot];
  s.templ = Template();
  s.has_template = true;
  for (auto& sum : s.sums) {
    sum = 0;
  }
  Entry entry;
  entry.cycle = cycle;
  entry.slot = engine.slot;
  entry.kind = kEntryCaptured;
  entry.word.set(0, 36, engine.request.pack());
  entry.word.set(kEntrySlotLsb, 7, uint64_t(engine.slot));
  entry.word.set(kEntryKindLsb, 2, kEntryCaptured);
  captured_.push_back(entry);
  engine.busy = false;
  engine.capturing = false;
}

void VisionModel::line_start(int index) {
  const Line& line = stream_.lines()[size_t(index)];

  // the enable bit is taken at the camera's start of frame
  if (line.row == 0) {
    frame_enabled_[line.cam] = ((mask_ >> line.cam) & 1) != 0;
    for (long changed : mask_cycles_) {
      if (changed > line.first_cycle - kGuard && changed < line.sol_cycle + kGuard) {
        ambiguous(line.sol_cycle, format("camera enable mask written at the start of frame of camera %ld", line.cam));
      }
    }
    if (!frame_enabled_[line.cam]) {
      note(line.sol_cycle, format("camera %ld: frame %ld starts disabled", line.cam, line.frame));
    }
  }
  bool enabled = frame_enabled_[line.cam];

  // frame start for the filter, at the camera's start of frame
  if (line.row == 0 && enabled) {
    Entry& entry = frame_start_[line.cam];
    entry = Entry();
    entry.cycle = line.first_cycle;
    entry.slot = 0;
    entry.kind = kEntryFrameStart;
    entry.word.set(kCameraLsb, 2, uint64_t(line.cam));
    entry.word.set(kFrameLsb, 2, uint64_t(line.frame_number));
    entry.word.set(kTimestampLsb, 32, line.timestamp);
    entry.word.set(kEntryKindLsb, 2, kEntryFrameStart);
    if (frame_start_waiting_[line.cam]) {
      note(line.first_cycle, format("camera %ld: waiting frame start replaced by frame %ld", line.cam, line.frame_number));
    }
    frame_start_waiting_[line.cam] = true;
  }

  // capture engines arm on the start of line top-1
  for (auto& engine : engines_) {
    const Prediction& r = engine.request;
    if (engine.busy && !engine.capturing && r.camera == line.cam && r.frame == line.frame_number && r.top - 1 == line.row) {
      if (std::labs(engine.accepted - line.sol_cycle) < kGuard) {
        ambiguous(engine.accepted, format("capture of slot %ld accepted at the start of its window's first line", engine.slot));
      }
      if (engine.accepted < line.sol_cycle && !enabled) {
        complete_zero(line.sol_cycle, engine);
        note(line.sol_cycle, format("slot %ld: capture window in a disabled frame, zero template", engine.slot));
      } else if (engine.accepted < line.sol_cycle) {
        engine.capturing = true;
        engine.frame = line.frame;
        if (r.top + 8 >= stream_.spec().rows || r.left + 8 >= stream_.spec().width) {
          errors_.push_back(format("slot %ld: capture window leaves the test frame and never completes", engine.slot));
        }
        note(line.sol_cycle, format("slot %ld: capture window starts in frame %ld", engine.slot, line.frame));
      }
    }
  }

  // A disabled frame starts no patch, and a patch never spans two frames,
  // so none of its lines carries a patch row.
  if (!enabled) {
    line_rows_[index] = {};
    drain_commands(line.first_cycle);
    return;
  }

  // patch starts; a prediction stays in force, so its patch runs each time
  // the frame number comes round
  for (int slot = 0; slot < kSlots; slot++) {
    Slot& s = slots_[slot];
    const Prediction& h = s.header;
    if (!s.valid || s.accumulating || h.camera != line.cam || h.frame != line.frame_number || h.top != line.row) {
      continue;
    }
    if (s.done) {
      counters_.slot_busy_drops++;
      note(line.sol_cycle, format("slot %ld: patch not started, previous measurement unsent", slot));
      continue;
    }
    if (!s.has_template) {
      errors_.push_back(format("slot %ld: patch starts with no captured template", slot));
    }
    s.accumulating = true;
    s.patch_frame = line.frame;
    s.patch = next_patch_++;
    s.rows = 0;
    s.timestamp = line.timestamp;
    for (auto& sum : s.sums) {
      sum = 0;
    }
    int last = stream_.find(line.cam, line.frame, line.row + 7);
    if (last < 0) {
      errors_.push_back(format("slot %ld: patch runs past the test frame", slot));
      s.expected_done = line.eol_cycle;
    } else {
      s.expected_done = stream_.lines()[size_t(last)].eol_cycle + kRowLatency;
    }
    note(line.sol_cycle, format("slot %ld: patch starts, camera %ld frame %ld row %ld", slot, line.cam, line.frame, line.row));
  }

  // rows on this line, greedy by column
  struct Row {
    int slot;
    int start;
    int k;
  };
  std::vector<Row> rows;
  for (int slot = 0; slot < kSlots; slot++) {
    Slot& s = slots_[slot];
    if (!s.accumulating || s.header.camera != line.cam || s.patch_frame != line.frame) {
      continue;
    }
    int k = line.row - s.header.top;
    if (k < 0 || k > 7) {
      continue;
    }
    int start = s.header.left + int(shift_right_signed(int64_t(k) * s.header.drift, 4));
    if (start < 0 || start + 7 >= stream_.spec().width) {
      errors_.push_back(format("slot %ld: patch row %ld leaves the line", slot, k));
    }
    rows.push_back({slot, start, k});
  }
  std::stable_sort(rows.begin(), rows.end(), [](const Row& x, const Row& y) { return x.start < y.start; });

  std::vector<long> busy_until(size_t(lanes_), -1000000);
  std::vector<RowSums> done_rows;
  for (size_t i = 0; i < rows.size(); i++) {
    const Row& row = rows[i];
    Slot& s = slots_[row.slot];
    auto lane = std::find_if(busy_until.begin(), busy_until.end(), [&](long until) { return until <= row.start; });
    if (lane == busy_until.end()) {
      bool tie = (i > 0 && rows[i - 1].start == row.start) || (i + 1 < rows.size() && rows[i + 1].start == row.start);
      if (tie) {
        ambiguous(line.sol_cycle, format("lane overflow among patch rows that start in one column (%ld) of camera %ld", row.start, line.cam));
      }
      s.accumulating = false;
      counters_.lane_drops++;
      note(line.sol_cycle, format("slot %ld: no free lane for row %ld at column %ld, patch dropped", row.slot, row.k, row.start));
      continue;
    }
    *lane = row.start + 8;

    RowSums sums{row.slot, s.patch, row.k, {0, 0, 0, 0}};
    for (int j = 0; j < 8; j++) {
      int x = row.start + j;
      int pixel = (x >= 0 && x < stream_.spec().width) ? stream_.pixel(line, x) : 0;
      int64_t r = pixel - 4 * int64_t(s.templ.intensity[row.k][j]);
      sums.sums[0] += r * s.templ.gx[row.k][j];
      sums.sums[1] += r * s.templ.gy[row.k][j];
      sums.sums[2] += r;
      sums.sums[3] += r * r;
    }
    done_rows.push_back(sums);
  }
  line_rows_[index] = done_rows;

  // Every stored row takes a read and a write of its single-port prediction
  // memory, so one line can store at most half its length in cycles there.
  long length = (size_t(index) + 1 < stream_.lines().size() ? stream_.lines()[size_t(index) + 1].first_cycle : stream_.length()) - line.first_cycle;
  int stored[2] = {0, 0};
  for (const RowSums& row : done_rows) {
    stored[row.slot % 2]++;
  }
  for (int memory = 0; memory < 2; memory++) {
    if (2 * long(stored[memory]) > length) {
      errors_.push_back(format("camera %ld row %ld: %ld rows stored in prediction memory %ld, more than half the line's %ld cycles", line.cam, line.row, stored[memory], memory, length));
    }
  }
}

void VisionModel::line_end(int index) {
  const Line& line = stream_.lines()[size_t(index)];
  long cycle = now_;

  for (const RowSums& row : line_rows_[index]) {
    Slot& s = slots_[row.slot];
    if (!s.accumulating || s.patch != row.patch) {
      continue;
    }
    for (int i = 0; i < 4; i++) {
      s.sums[i] = (i == 3) ? int64_t(wrap_unsigned(s.sums[i] + row.sums[i], kSumWidth)) : wrap_signed(s.sums[i] + row.sums[i], kSumWidth);
    }
    s.rows++;
    if (row.row == 7) {
      s.accumulating = false;
      s.done = true;
      s.last_change = cycle;
      note(cycle, format("slot %ld: patch complete", row.slot));
    }
  }
  line_rows_.erase(index);

  // capture windows end on line top+8
  for (auto& engine : engines_) {
    const Prediction& r = engine.request;
    if (!engine.busy || !engine.capturing || r.camera != line.cam || engine.frame != line.frame || r.top + 8 != line.row) {
      continue;
    }
    Slot& s = slots_[engine.slot];
    s.templ = capture_template(stream_, r.camera, engine.frame, r.top, r.left);
    s.has_template = true;
    for (auto& sum : s.sums) {
      sum = 0;
    }
    Entry entry;
    entry.cycle = cycle;
    entry.slot = engine.slot;
    entry.kind = kEntryCaptured;
    entry.word.set(0, 36, r.pack());
    entry.word.set(kMomentALsb, 21, s.templ.a);
    entry.word.set(kMomentBLsb, 22, wrap_unsigned(s.templ.b, 22));
    entry.word.set(kMomentCLsb, 21, s.templ.c);
    int top_line = stream_.find(r.camera, engine.frame, r.top);
    entry.word.set(kTimestampLsb, 32, stream_.lines()[size_t(top_line)].timestamp);
    entry.word.set(kEntrySlotLsb, 7, uint64_t(engine.slot));
    entry.word.set(kEntryKindLsb, 2, kEntryCaptured);
    captured_.push_back(entry);
    note(cycle, format("slot %ld: capture complete, a %ld b %ld c %ld", engine.slot, s.templ.a, s.templ.b, s.templ.c));
    engine.busy = false;
    engine.capturing = false;
  }
  drain_commands(cycle);
}

void VisionModel::send(long cycle) {
  while (fifo_.size() < kEntriesInFlight) {
    if (!captured_.empty()) {
      Entry entry = captured_.front();
      captured_.pop_front();
      entry.cycle = cycle;
      fifo_.push_back(entry);
      counters_.captures++;
      slots_[entry.slot].last_change = cycle;
      continue;
    }
    int camera = -1;
    for (int c = 0; c < 4 && camera < 0; c++) {
      if (frame_start_waiting_[c]) {
        camera = c;
      }
    }
    if (camera >= 0) {
      Entry entry = frame_start_[camera];
      entry.cycle = cycle;
      fifo_.push_back(entry);
      frame_start_waiting_[camera] = false;
      counters_.frame_starts++;
      continue;
    }
    int slot = -1;
    for (int i = 0; i < kSlots; i++) {
      if (slots_[i].done) {
        slot = i;
        break;
      }
    }
    if (slot < 0) {
      break;
    }
    Slot& s = slots_[slot];
    const Prediction& h = s.header;
    Entry entry;
    entry.cycle = cycle;
    entry.slot = slot;
    entry.kind = kEntryMeasurement;
    entry.word.set(0, 36, h.pack());
    entry.word.set(kMomentALsb, 21, s.templ.a);
    entry.word.set(kMomentBLsb, 22, wrap_unsigned(s.templ.b, 22));
    entry.word.set(kMomentCLsb, 21, s.templ.c);
    entry.word.set(kTimestampLsb, 32, s.timestamp);
    for (int i = 0; i < 4; i++) {
      entry.word.set(kSumLsb[i], kSumWidth, wrap_unsigned(s.sums[i], kSumWidth));
    }
    entry.word.set(kEntrySlotLsb, 7, uint64_t(slot));
    entry.word.set(kEntryKindLsb, 2, kEntryMeasurement);
    fifo_.push_back(entry);
    s.done = false;
    s.last_change = cycle;
    counters_.measurements++;
  }
  if (reader_always_ready_) {
    while (!fifo_.empty()) {
      delivered_.push_back(fifo_.front());
      fifo_.pop_front();
    }
  }
}

Entry VisionModel::pop(long cycle) {
  run_until(cycle);
  Entry entry = fifo_.front();
  fifo_.pop_front();
  delivered_.push_back(entry);
  send(cycle);
  return entry;
}
