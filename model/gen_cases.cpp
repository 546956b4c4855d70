// Scenario generator: each scenario's stimulus and expected outputs
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <regex>
#include <sstream>
#include <string>
#include <vector>

#include "block_model.h"

using namespace layout;

namespace {

constexpr long kMargin = 200;

// Every camera's next line starts at least this many cycles after the end of
// its previous line, unless a scenario asks for less. A scenario's spacing is
// the shortest at which all three ring timings still give one outcome.
constexpr long kLineSpacing = 1000;

// A host command is three ring writes of about 100 ns each. Commands are
// issued this far apart so that the ring keeps up, and each one reaches the
// vision core between these bounds after its first write is due.
constexpr long kCommandSpacing = 500;
constexpr long kCommandEarliest = 150;
constexpr long kCommandLatest = 1100;

// Ring timing at the nominal, fast and slow end. The outcome must not change
// between them.
const HostTiming kNominal = {400, 1800};
const HostTiming kFast = {kCommandEarliest, 1000};
const HostTiming kSlow = {1000, 4000};

int read_lanes(const std::string& package) {
  std::ifstream file(package);
  std::stringstream text;
  text << file.rdbuf();
  std::smatch match;
  std::string body = text.str();
  if (!std::regex_search(body, match, std::regex("LANES\\s*=\\s*([0-9]+)"))) {
    std::fprintf(stderr, "no LANES in %s\n", package.c_str());
    std::exit(1);
  }
  return std::stoi(match[1]);
}

struct Scenario;

// Times of lines in a built stream, for placing commands.
class Planner {
 public:
  explicit Planner(const PixelStream& stream) : stream_(stream) {}

  const Line& line(int cam, int frame, int row) const {
    int index = stream_.find(cam, frame, row);
    if (index < 0) {
      std::fprintf(stderr, "no line for camera %d frame %d row %d\n", cam, frame, row);
      std::exit(1);
    }
    return stream_.lines()[size_t(index)];
  }

  bool has(int cam, int frame, int row) const { return stream_.find(cam, frame, row) >= 0; }

  // Last cycle at which a host command still reaches the plan of this line.
  long before(int cam, int frame, int row) const {
    return stream_.previous_eol(stream_.find(cam, frame, row)) - kMargin - kCommandLatest;
  }

  // Row end, when the row's sums are stored.
  long stored(int cam, int frame, int row) const { return line(cam, frame, row).eol_cycle + VisionModel::kRowLatency; }

  // A camera enable write issued at the cycle must reach the vision core
  // between two starts of frame of every camera.
  void mask_write(Scenario& scenario, long cycle, int mask) const;

  // First frame whose line top-1 starts after a capture taken at the cycle.
  int window_frame_from(int cam, int top, long taken) const {
    for (const Line& l : stream_.lines()) {
      if (l.cam == cam && l.row == top - 1 && l.sol_cycle > taken + kMargin / 2) {
        return l.frame;
      }
    }
    return -1;
  }

  // First frame whose plan of row top opens after a host command issued at
  // this cycle has arrived.
  int patch_frame(int cam, int top, long after) const {
    for (const Line& l : stream_.lines()) {
      if (l.cam == cam && l.row == top && before(cam, l.frame, top) > after) {
        return l.frame;
      }
    }
    return -1;
  }

 private:
  const PixelStream& stream_;
};

Prediction prediction(int cam, int frame, int generation, int top, int left, int drift = 0) {
  Prediction p;
  p.camera = cam;
  p.frame = frame & 3;
  p.generation = generation;
  p.top = top;
  p.left = left;
  p.drift = drift;
  return p;
}

struct CaptureSpec {
  int slot;
  int cam;
  int top;
  int left;
  int generation;
};

// A register of the ring: a setup write, or a value read at the end.
struct RegisterAccess {
  int space;
  int address;
  uint16_t data;
};

struct Scenario {
  std::string name;
  std::vector<RegisterAccess> writes;
  StreamSpec spec;
  Scene scene;
  std::vector<TimedCommand> commands;
  std::vector<TimedMask> masks;
  std::vector<ReaderStall> stalls;
  std::vector<TimedImu> imus;
  bool host_mode = true;
  // driven at the vision core's port alone, faster than the ring can issue
  bool core_only = false;
  std::vector<std::string> notes;
  // the rule the scenario tests, on the model's outcome: empty when it holds, or what is wrong
  std::function<std::string(const BlockModel&)> demand;
};

struct CaptureTimes {
  long issued;
  long taken;
  long done;
};

void Planner::mask_write(Scenario& scenario, long cycle, int mask) const {
  for (const Line& l : stream_.lines()) {
    if (l.row == 0 && l.sol_cycle >= cycle && l.sol_cycle < cycle + kCommandLatest + kMargin) {
      std::fprintf(stderr, "%s: the mask write of cycle %ld meets the start of frame of camera %d\n", scenario.name.c_str(), cycle, l.cam);
      std::exit(1);
    }
  }
  scenario.masks.push_back({cycle, mask});
}

// Captures through both engines. Each request is issued just in time to
// reach the command FIFO before its engine frees at the end of the engine's
// previous window, and it is taken then, so it holds the FIFO's head for a
// short time only. Returns the last completion.
long capture_in_pairs(Scenario& scenario, const Planner& plan, const std::vector<CaptureSpec>& captures, long start, std::vector<CaptureTimes>* times = nullptr) {
  long engine_free[2] = {0, 0};
  long issue = start - kCommandSpacing;
  long last_done = start;
  for (const CaptureSpec& c : captures) {
    int engine = engine_free[1] < engine_free[0] ? 1 : 0;
    issue = std::max(issue + kCommandSpacing, engine_free[engine] - kCommandLatest - kMargin);
    long accept = std::max(issue + kCommandLatest, engine_free[engine]);
    int frame = plan.window_frame_from(c.cam, c.top, accept);
    if (frame < 0) {
      std::fprintf(stderr, "%s: no frame left for the capture of slot %d\n", scenario.name.c_str(), c.slot);
      std::exit(1);
    }
    Prediction p = prediction(c.cam, frame, c.generation, c.top, c.left);
    scenario.commands.push_back({issue, make_command(kKindCapture, c.slot, p)});
    engine_free[engine] = plan.stored(c.cam, frame, c.top + 8);
    last_done = std::max(last_done, engine_free[engine]);
    if (times) {
      times->push_back({issue, accept, engine_free[engine]});
    }
  }
  return last_done;
}

// Short frames, with each camera's lines at least the spacing apart.
StreamSpec short_spec(int rows, int width, int frames, int mask, long spacing = kLineSpacing) {
  StreamSpec spec;
  spec.rows = rows;
  spec.width = width;
  spec.frames = frames;
  spec.camera_mask = mask;
  long cameras = __builtin_popcount(unsigned(mask));
  long per_camera = (spacing + 3 + width + cameras - 1) / cameras;
  spec.line_gap = int(std::max<long>(4, per_camera - 4 - width));
  spec.frame_gap = 64;
  return spec;
}

Scene moving_texture(int dx16, int dy16) {
  return [=](int cam, int frame, int row, int col) {
    int sign = (cam & 1) ? -1 : 1;
    return texture(cam, frame, row, col, sign * dx16, dy16, 7);
  };
}

uint16_t half(float value, int which) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return uint16_t(which ? bits >> 16 : bits & 0xFFFF);
}

// One state-store word through the filter's window: address, then the four
// data quarters, the last of which commits the word.
void window_write(Scenario& s, int address, float low, float high) {
  s.writes.push_back({2, 0x10, uint16_t(address)});
  s.writes.push_back({2, 0x11, half(low, 0)});
  s.writes.push_back({2, 0x12, half(low, 1)});
  s.writes.push_back({2, 0x13, half(high, 0)});
  s.writes.push_back({2, 0x14, half(high, 1)});
}

// With the filter model in the loop, the host writes the four cameras'
// calibration and one landmark 2 m ahead, and the filter captures and
// predicts its four views itself, one prediction round a frame.
void workload_landmarks(Scenario& s) {
  const int calibration = 144;
  const int landmark_staging = 192;
  for (int cam = 0; cam < 4; cam++) {
    int base = calibration + 8 * cam;
    float offset = 0.05f * float(cam);
    window_write(s, base + 0, 100.0f, 100.0f);
    window_write(s, base + 1, 48.0f, 16.0f);
    window_write(s, base + 2, 1.0f, 0.0f);
    window_write(s, base + 3, 0.0f, 0.0f);
    window_write(s, base + 4, 1.0f, 0.0f);
    window_write(s, base + 5, 0.0f, 0.0f);
    window_write(s, base + 6, 1.0f, offset);
    window_write(s, base + 7, 0.0f, 0.0f);
  }
  const float position[1][2] = {{-0.1f, -0.02f}};
  for (int landmark = 0; landmark < 1; landmark++) {
    window_write(s, landmark_staging, position[landmark][0], position[landmark][1]);
    window_write(s, landmark_staging + 1, 2.0f, 0.0f);
    s.writes.push_back({2, 0x15, uint16_t(0x8000 | landmark)});
  }
  s.writes.push_back({2, 0x16, 1});
}

// ---------------------------------------------------------------------------
// late_prediction: a prediction that arrives after its top row has begun in
// the named frame waits for the frame number to come round (DR1)

Scenario late_prediction(int) {
  Scenario s;
  s.name = "late_prediction";
  s.spec = short_spec(22, 64, 6, 0x3, 700);
  s.scene = moving_texture(8, 0);

  // Camera 1 runs seven line slots behind camera 0 and drops the frame of
  // period 2, so its frame 2 is the one that it sends in period 3.
  s.spec.phase[1] = 7;
  s.spec.dropped.push_back({1, 2, 0});
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  long done = capture_in_pairs(s, plan, {{8, 0, 3, 10, 0}, {10, 1, 3, 20, 0}, {9, 0, 13, 30, 0}}, 100);
  if (plan.line(0, 1, 9).sol_cycle < done) {
    std::fprintf(stderr, "late_prediction: captures end too late\n");
    std::exit(1);
  }

  // slot 8 names frame 1, row 6, and is issued as frame 1 reads row 9
  s.commands.push_back({plan.line(0, 1, 9).sol_cycle, make_command(kKindPredict, 8, prediction(0, 1, 0, 6, 12))});
  // slot 9 names frame 2, row 14, and is issued as frame 1 reads row 12
  s.commands.push_back({plan.line(0, 1, 12).sol_cycle, make_command(kKindPredict, 9, prediction(0, 2, 0, 14, 32))});
  // slot 10 names frame 2 in good time
  s.commands.push_back({plan.line(0, 1, 20).sol_cycle, make_command(kKindPredict, 10, prediction(1, 2, 0, 8, 22, 5))});
  s.notes.push_back("slot 8 is measured in frame 5 and slot 9 in frame 2, never in frame 1");
  return s;
}

// dense_band: 48 slots of one prediction memory, every pixel of the band
// under exactly LANES patches (DR2)

constexpr int kBandSlots = 48;

// Lines wide enough for the band's stacks and 8 columns on either side, and
// for the captures' windows.
int band_width(int lanes) {
  int stacks = (kBandSlots + lanes - 1) / lanes;
  return std::max(80, 16 + 8 * stacks);
}

Scenario band(int lanes, const std::string& name, int mask, bool tight) {
  Scenario s;
  s.name = name;
  s.spec = short_spec(42, band_width(lanes), 40, mask, 600);
  long spacing = kCommandSpacing;
  if (tight) {
    // Back-to-back lines must still leave two port cycles for every row that
    // the band stores in its one prediction memory, so narrow bands get
    // wider lines.
    s.spec.line_gap = 4;
    s.spec.width = std::max(s.spec.width, 2 * kBandSlots - 4 - s.spec.line_gap);
    s.core_only = true;
    spacing = 4;
  }
  s.scene = moving_texture(6, 2);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  std::vector<CaptureSpec> captures;
  for (int i = 0; i < kBandSlots; i++) {
    int top = 3 + 10 * ((i / 2) % 4);
    captures.push_back({2 * i, 0, top, 8 + 3 * (i % 20), i & 1});
  }
  std::vector<CaptureTimes> times;
  long done = capture_in_pairs(s, plan, captures, 100, &times);

  if (tight) {
    int frame = plan.patch_frame(0, 20, done + kMargin + kBandSlots * spacing);
    if (frame < 0) {
      std::fprintf(stderr, "%s: no frame left for the band\n", name.c_str());
      std::exit(1);
    }
    for (int i = 0; i < kBandSlots; i++) {
      s.commands.push_back({done + kMargin + spacing * i, make_command(kKindPredict, 2 * i, prediction(0, frame, i & 1, 20, 8 + 8 * (i / lanes)))});
    }
    s.spec.frames = frame + 1;
    s.notes.push_back("stacks of LANES patches side by side, so every pixel of rows 20 to 27, columns 8 on, is under LANES patches");
    return s;
  }

  // Each prediction goes out once its slot's capture is complete, but only
  // after row 20 of frame f-4, which has the same frame number, is planned.
  // It keeps clear of the capture requests, so that it never waits behind one
  // at the head of the command FIFO.
  auto clear_of_captures = [&](long cycle) {
    for (const auto& t : times) {
      if (cycle > t.issued - kCommandLatest - kCommandSpacing && cycle < t.taken + kMargin) {
        return t.taken + kMargin;
      }
    }
    return cycle;
  };
  int frame = 4;
  std::vector<TimedCommand> predictions;
  for (; plan.has(0, frame, 20); frame++) {
    predictions.clear();
    long issue = plan.line(0, frame - 4, 20).sol_cycle + kMargin;
    for (int i = 0; i < kBandSlots; i++) {
      issue = std::max(issue, times[size_t(i)].done + kMargin);
      for (long moved = clear_of_captures(issue); moved != issue; moved = clear_of_captures(issue)) {
        issue = moved;
      }
      predictions.push_back({issue, make_command(kKindPredict, 2 * i, prediction(0, frame, i & 1, 20, 8 + 8 * (i / lanes)))});
      issue += kCommandSpacing;
    }
    if (predictions.back().cycle < plan.before(0, frame, 20)) {
      break;
    }
  }
  if (!plan.has(0, frame, 20)) {
    std::fprintf(stderr, "%s: no frame left for the band\n", name.c_str());
    std::exit(1);
  }
  s.commands.insert(s.commands.end(), predictions.begin(), predictions.end());
  std::stable_sort(s.commands.begin(), s.commands.end(), [](const TimedCommand& x, const TimedCommand& y) { return x.cycle < y.cycle; });
  s.spec.frames = frame + 1;
  s.notes.push_back("stacks of LANES patches side by side, so every pixel of rows 20 to 27, columns 8 on, is under LANES patches");
  return s;
}

Scenario dense_band(int lanes) {
  return band(lanes, "dense_band", 0xF, false);
}

// back_to_back: the same band with camera 0 alone, so each line directly
// follows the previous one and the next line is planned while one streams

Scenario back_to_back(int lanes) {
  return band(lanes, "back_to_back", 0x1, true);
}

// retire_queued: a retire while the slot's measurement waits in the FIFO,
// and one while it waits at the sender, then recapture (DR3)

Scenario retire_queued(int) {
  Scenario s;
  s.name = "retire_queued";
  s.spec = short_spec(24, 96, 12, 0x3, 300);
  s.scene = moving_texture(4, 4);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  // one slot for the read-back buffer, one for each FIFO entry and the
  // sender's register, and a last one that keeps its done bit
  const int count = 1 + int(VisionModel::kEntriesInFlight) + 1;
  const int last_slot = 20 + count - 1;
  std::vector<CaptureSpec> captures;
  for (int k = 0; k < count; k++) {
    captures.push_back({20 + k, k % 2, 3 + 10 * ((k / 2) % 2), 10 + 7 * k, 0});
  }
  long done = capture_in_pairs(s, plan, captures, 100);

  int frame = plan.patch_frame(0, 2, done + kMargin + count * kCommandSpacing);
  for (int k = 0; k < count; k++) {
    s.commands.push_back({done + kMargin + kCommandSpacing * k, make_command(kKindPredict, 20 + k, prediction(k % 2, frame, 0, 2 + k, 8 + 7 * k))});
  }

  // the reader stalls from the first completion until after the retires
  long first = plan.stored(0, frame, 9);
  long last = plan.stored((count - 1) % 2, frame, 2 + count - 1 + 7);
  long retire = last + kMargin;
  s.stalls.push_back({first - kMargin, retire + 2 * kCommandSpacing + kCommandLatest + kMargin});
  s.commands.push_back({retire, make_command(kKindRetire, 23, Prediction())});
  s.commands.push_back({retire + kCommandSpacing, make_command(kKindRetire, last_slot, Prediction())});

  // recapture both with the other generation, then predict them
  std::vector<CaptureSpec> again = {{23, 1, 12, 30, 1}, {last_slot, 1, 12, 60, 1}};
  long recaptured = capture_in_pairs(s, plan, again, retire + 2 * kCommandSpacing);
  int next = plan.patch_frame(1, 5, recaptured + kMargin + kCommandSpacing);
  if (frame < 0 || next < 0) {
    std::fprintf(stderr, "retire_queued: frames %d and %d do not fit\n", frame, next);
    std::exit(1);
  }
  s.commands.push_back({recaptured + kMargin, make_command(kKindPredict, 23, prediction(1, next, 1, 5, 20))});
  s.commands.push_back({recaptured + kMargin + kCommandSpacing, make_command(kKindPredict, last_slot, prediction(1, next, 1, 9, 50))});
  s.spec.frames = next + 1;
  s.notes.push_back("slot 23's generation 0 measurement is delivered, slot " + std::to_string(last_slot) + "'s generation 0 measurement never is");
  return s;
}

// lane_overflow: LANES + 1 patches over one pixel, and a patch that drifts
// into a full set of lanes at its fifth row

Scenario lane_overflow(int lanes) {
  Scenario s;
  s.name = "lane_overflow";
  s.spec = short_spec(24, 96, 10, 0x1, 200);
  s.scene = moving_texture(8, 4);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  std::vector<CaptureSpec> captures;
  for (int i = 0; i <= lanes + 1; i++) {
    captures.push_back({50 + i, 0, 3 + 10 * ((i / 2) % 2), 10 + 6 * i, 0});
  }
  captures.push_back({98, 0, 3, 14, 0});
  captures.push_back({99, 0, 3, 50, 0});
  long done = capture_in_pairs(s, plan, captures, 100);

  // frame f: LANES + 1 patches one column apart, the last finds no lane
  int frame = plan.patch_frame(0, 10, done + kMargin + kCommandSpacing * lanes);
  for (int i = 0; i <= lanes; i++) {
    s.commands.push_back({done + kMargin + kCommandSpacing * i, make_command(kKindPredict, 50 + i, prediction(0, frame, 0, 10, 20 + i))});
  }

  // frame f+1: the dropped slot is predicted again and measured
  long after = plan.line(0, frame, 12).eol_cycle;
  s.commands.push_back({after, make_command(kKindPredict, 50 + lanes, prediction(0, frame + 1, 0, 10, 60))});

  // frame f+2: LANES patches at columns 40 on, and a patch whose fifth row
  // drifts to column 46 while every lane is busy
  long later = plan.stored(0, frame + 1, 17) + kMargin;
  for (int i = 0; i < lanes; i++) {
    s.commands.push_back({later + kCommandSpacing * i, make_command(kKindPredict, 50 + i, prediction(0, frame + 2, 0, 10, 40 + i))});
  }
  s.commands.push_back({later + kCommandSpacing * lanes, make_command(kKindPredict, 51 + lanes, prediction(0, frame + 2, 0, 6, 20, 104))});

  // frame f+3: LANES + 1 patches in the window of columns 40 to 47, two of
  // them (the candidate slots 98 and 99) in one column. The scan takes both
  // before it moves on, so the last patch, in the highest column, finds no
  // lane and is dropped.
  long last = plan.stored(0, frame + 2, 17) + kMargin;
  std::vector<std::pair<int, int>> crowded = {{50, 40}, {98, 41}, {99, 41}};
  for (int i = 1; i <= lanes - 2; i++) {
    crowded.push_back({50 + i, 41 + i});
  }
  for (size_t i = 0; i < crowded.size(); i++) {
    s.commands.push_back({last + kCommandSpacing * long(i), make_command(kKindPredict, crowded[i].first, prediction(0, frame + 3, 0, 10, crowded[i].second))});
  }
  s.spec.frames = frame + 4;
  s.notes.push_back("three lane-overflow drops: the last of LANES + 1 patches at row 10 of frame f, the drifting patch at row 10 of frame f+2, and the highest column of LANES + 1 patches at row 10 of frame f+3, two of which share a column");
  return s;
}

// window_columns: patches whose first row is the only hit of its scan
// window, one in each of the window's eight columns (slot 15 in the fifth),
// and a window whose first hit lies in its fourth column with a second hit,
// slot 15, two columns further on

Scenario window_columns(int) {
  Scenario s;
  s.name = "window_columns";
  s.spec = short_spec(24, 96, 10, 0x1, 40);
  s.scene = moving_texture(6, 2);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  std::vector<CaptureSpec> captures;
  // slot 12 + k at column (k + 1) mod 8 of window k + 1
  int left[8];
  for (int k = 0; k < 8; k++) {
    left[k] = 8 * (k + 1) + (k + 1) % 8;
    captures.push_back({12 + k, 0, 13 - 11 * ((k / 2) % 2), left[k], 0});
  }
  long done = capture_in_pairs(s, plan, captures, 100);

  // frame f: slot 12 + k alone in window k + 1
  int frame = plan.patch_frame(0, 10, done + kMargin + 7 * kCommandSpacing);
  if (frame < 0) {
    std::fprintf(stderr, "window_columns: no frame left for the patches\n");
    std::exit(1);
  }
  for (int k = 0; k < 8; k++) {
    s.commands.push_back({done + kMargin + kCommandSpacing * k, make_command(kKindPredict, 12 + k, prediction(0, frame, 0, 10, left[k]))});
  }

  // frame f+1: slots 14 and 15 in window 5, at its columns 3 and 5
  long later = plan.stored(0, frame, 17) + kMargin;
  s.commands.push_back({later, make_command(kKindPredict, 14, prediction(0, frame + 1, 0, 10, 43))});
  s.commands.push_back({later + kCommandSpacing, make_command(kKindPredict, 15, prediction(0, frame + 1, 0, 10, 45))});
  if (later + kCommandSpacing > plan.before(0, frame + 1, 10)) {
    std::fprintf(stderr, "window_columns: the predictions come too late for frame f+1\n");
    std::exit(1);
  }
  s.spec.frames = frame + 2;
  s.notes.push_back("every slot measured once in frame f, slots 14 and 15 again in frame f+1, and no drop");
  return s;
}

// zero_a_capture: a template on a horizontal edge (a = 0), a window outside
// the image, a third and fourth capture while both engines are busy, and a
// prediction for a slot whose capture is under way

Scenario zero_a_capture(int) {
  Scenario s;
  s.name = "zero_a_capture";
  s.spec = short_spec(24, 96, 4, 0x3, 200);
  Scene texture_scene = moving_texture(6, 0);
  s.scene = [texture_scene](int cam, int frame, int row, int col) {
    if (cam == 1 && col < 48) {
      return row < 12 ? 150 : 870;
    }
    return texture_scene(cam, frame, row, col);
  };
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  long start = 100;
  s.commands.push_back({start, make_command(kKindCapture, 40, prediction(1, 0, 0, 8, 10))});
  s.commands.push_back({start + kCommandSpacing, make_command(kKindCapture, 41, prediction(1, 0, 0, 8, 60))});
  s.commands.push_back({start + 2 * kCommandSpacing, make_command(kKindCapture, 42, prediction(0, 0, 0, 0, 30))});
  s.commands.push_back({start + 3 * kCommandSpacing, make_command(kKindCapture, 43, prediction(0, 1, 0, 14, 40))});
  s.commands.push_back({start + 4 * kCommandSpacing, make_command(kKindPredict, 43, prediction(0, 1, 0, 14, 40))});

  long done = plan.stored(0, 1, 22);
  int frame = plan.patch_frame(1, 6, done + kMargin + 3 * kCommandSpacing);
  s.commands.push_back({done + kMargin, make_command(kKindPredict, 40, prediction(1, frame, 0, 6, 12))});
  s.commands.push_back({done + kMargin + kCommandSpacing, make_command(kKindPredict, 41, prediction(1, frame, 0, 6, 62))});
  s.commands.push_back({done + kMargin + 2 * kCommandSpacing, make_command(kKindPredict, 42, prediction(0, frame, 0, 4, 20))});
  s.commands.push_back({done + kMargin + 3 * kCommandSpacing, make_command(kKindPredict, 43, prediction(0, frame, 0, 15, 42))});
  s.spec.frames = frame + 1;
  s.notes.push_back("slot 40 has a = 0 and b = 0; slot 42 has a zero template; the first prediction of slot 43 is discarded");
  return s;
}

// stalls: the measurement reader stops for four frames, so a done slot stays
// set, a prediction is discarded and a patch is not started

Scenario stalls(int) {
  Scenario s;
  s.name = "stalls";
  s.spec = short_spec(22, 80, 16, 0x1, 300);
  s.scene = moving_texture(4, 2);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  // one slot for the read-back buffer, one for each FIFO entry and the
  // sender's register, and two that keep their done bits
  const int count = 1 + int(VisionModel::kEntriesInFlight) + 2;
  std::vector<CaptureSpec> captures;
  for (int k = 0; k < count; k++) {
    captures.push_back({60 + k, 0, 3 + 10 * ((k / 2) % 2), 4 + 5 * k, 0});
  }
  long done = capture_in_pairs(s, plan, captures, 100);

  int frame = plan.patch_frame(0, 1, done + kMargin + count * kCommandSpacing);
  for (int k = 0; k < count; k++) {
    s.commands.push_back({done + kMargin + kCommandSpacing * k, make_command(kKindPredict, 60 + k, prediction(0, frame, 0, 1 + k, 2 + 5 * k))});
  }
  long first = plan.stored(0, frame, 8);
  long resume = plan.line(0, frame + 4, s.spec.rows - 1).eol_cycle + 2 * kMargin;
  s.stalls.push_back({first - kMargin, resume});

  // in frame f+1: a prediction for a done slot, and one for the slot whose
  // measurement waits in the read-back buffer
  long mid = plan.line(0, frame + 1, 4).first_cycle;
  s.commands.push_back({mid, make_command(kKindPredict, 60 + count - 1, prediction(0, frame + 2, 0, 4, 30))});
  s.commands.push_back({mid + kCommandSpacing, make_command(kKindPredict, 60, prediction(0, frame + 2, 0, 3, 50))});
  s.spec.frames = frame + 5;
  s.notes.push_back("the bench reads nothing back through frames f to f+4; one discarded prediction in f+1 and slot-busy drops in f+4");
  return s;
}

// masked_capture: a capture whose window lies in a frame that starts with its
// camera disabled completes there with a zero template, and a capture asked
// while its camera's bit is low completes at once with one

Scenario masked_capture(int) {
  Scenario s;
  s.name = "masked_capture";
  s.spec = short_spec(14, 64, 5, 0xF);
  s.spec.line_gap = 48;
  s.scene = moving_texture(6, 2);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  // Slots 54 and 55 are asked with camera 2 on, their windows in its frames 1
  // and 2. Slot 56 waits for an engine, which slot 54 frees in frame 1 while
  // the camera is off, so it completes at once though its window lies in the
  // enabled frame 2. Slot 54 is then predicted into frame 3, where its zero
  // template gives the sums of the raw pixels.
  long issue = plan.line(2, 0, 2).sol_cycle;
  s.commands.push_back({issue, make_command(kKindCapture, 54, prediction(2, 1, 0, 3, 20))});
  s.commands.push_back({issue + kCommandSpacing, make_command(kKindCapture, 55, prediction(2, 2, 0, 4, 40))});
  s.commands.push_back({issue + 2 * kCommandSpacing, make_command(kKindCapture, 56, prediction(2, 2, 0, 3, 10))});

  // camera 2 off from frame 1, and on again from frame 2
  plan.mask_write(s, plan.line(2, 0, 6).sol_cycle, 0xB);
  plan.mask_write(s, plan.line(2, 1, 6).sol_cycle, 0xF);

  long predict = plan.line(2, 1, 8).sol_cycle;
  if (predict > plan.before(2, 3, 5)) {
    std::fprintf(stderr, "masked_capture: the prediction comes too late for frame 3\n");
    std::exit(1);
  }
  s.commands.push_back({predict, make_command(kKindPredict, 54, prediction(2, 3, 0, 5, 24))});
  s.spec.frames = 5;
  s.notes.push_back("camera 2's frame 1 starts disabled, so slot 54's capture completes there with a zero template; slot 56, accepted with the camera off, completes at once; slot 55 is captured in frame 2, enabled again");
  return s;
}

// masked_frames: a mask write in mid-frame changes nothing until the
// camera's next start of frame

Scenario masked_frames(int) {
  Scenario s;
  s.name = "masked_frames";
  s.spec = short_spec(16, 64, 12, 0x1);
  s.spec.line_gap = 48;
  s.scene = moving_texture(4, 2);
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  long done = capture_in_pairs(s, plan, {{10, 0, 3, 8, 0}, {11, 0, 3, 32, 0}, {12, 0, 5, 48, 0}, {20, 0, 6, 8, 0}, {21, 0, 6, 32, 0}}, 100);

  // Slots 10 and 11 start at row 6 and slot 12 at row 1 of frame f, slots 20
  // and 21 at row 6 of frame f+1.
  long issue = done + kMargin;
  int frame = plan.patch_frame(0, 1, issue + 4 * kCommandSpacing);
  if (frame < 0 || !plan.has(0, frame + 2, 0)) {
    std::fprintf(stderr, "masked_frames: no frame left for the patches\n");
    std::exit(1);
  }
  s.commands.push_back({issue, make_command(kKindPredict, 10, prediction(0, frame, 0, 6, 8))});
  s.commands.push_back({issue + kCommandSpacing, make_command(kKindPredict, 11, prediction(0, frame, 0, 6, 32))});
  s.commands.push_back({issue + 2 * kCommandSpacing, make_command(kKindPredict, 12, prediction(0, frame, 0, 1, 48))});
  s.commands.push_back({issue + 3 * kCommandSpacing, make_command(kKindPredict, 20, prediction(0, frame + 1, 0, 6, 8))});
  s.commands.push_back({issue + 4 * kCommandSpacing, make_command(kKindPredict, 21, prediction(0, frame + 1, 0, 6, 32))});

  // The camera is disabled after rows 0 to 2 of frame f, and enabled again
  // after rows 0 and 1 of frame f+1.
  plan.mask_write(s, plan.line(0, frame, 2).eol_cycle, 0x0);
  plan.mask_write(s, plan.line(0, frame + 1, 1).first_cycle, 0x1);
  s.spec.frames = frame + 3;
  s.notes.push_back("frame f starts enabled, so slots 10, 11 and 12 are measured; frame f+1 starts disabled, so slots 20 and 21 are not started");
  return s;
}

// workload: four cameras, one IMU word a frame and the filter in the loop,
// with captures, predictions, measurements, updates and poses

Scenario workload(int) {
  Scenario s;
  s.name = "workload";
  s.host_mode = false;
  s.spec = short_spec(32, 96, 5, 0xF);

  // Each frame gets one IMU word and room for two measurements, the most
  // that the filter takes in one frame here, so the frame's length follows
  // the filter's own cycle counts.
  FilterModel probe;
  uint64_t before = probe.cycle();
  probe.imu(FilterModel::ImuWord{});
  long imu_cycles = long(probe.cycle() - before);
  long busy = (imu_cycles + 2 * 6000) * 1111 / 986;
  long active = long(s.spec.rows) * 4 * (4 + s.spec.width + s.spec.line_gap);
  s.spec.frame_gap = std::max<long>(2000, busy * 5 / 4 - active);

  const int dx16[4] = {12, -10, 6, -4};
  const int dy16[4] = {4, 2, -3, 5};
  s.scene = [dx16, dy16](int cam, int frame, int row, int col) { return texture(cam, frame, row, col, dx16[cam], dy16[cam], 21); };
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  workload_landmarks(s);

  // one IMU word a frame, 120 Hz of camera time rather than 1 kHz, because
  // each one holds the filter for a whole propagation
  long frame_cycles = plan.line(0, 1, 0).first_cycle - plan.line(0, 0, 0).first_cycle;
  for (long k = 0; k < s.spec.frames; k++) {
    long cycle = 2000 + k * frame_cycles;
    Bits word(128);
    word.set(0, 16, wrap_unsigned(82 + (k % 5), 16));
    word.set(16, 16, wrap_unsigned(-41 + (k % 3), 16));
    word.set(32, 16, wrap_unsigned(20, 16));
    word.set(48, 16, wrap_unsigned(205, 16));
    word.set(64, 16, wrap_unsigned(-102 + (k % 7), 16));
    word.set(80, 16, wrap_unsigned(20091, 16));
    word.set(96, 32, s.spec.time_base + uint32_t(k) * s.spec.frame_time);
    s.imus.push_back({cycle, word});
  }
  s.notes.push_back("the filter captures and predicts one landmark in four cameras");
  return s;
}

// masked_tracking: the filter in the loop with camera 0 disabled from the
// start. Camera 0's two views complete their captures at once with zero
// moments and wait three rounds, so landmark 2's view (slot 9, camera 1) is
// captured in the next round and measured, and camera 0's views are asked
// again after the wait.

Scenario masked_tracking(int) {
  Scenario s;
  s.name = "masked_tracking";
  s.host_mode = false;
  s.spec = short_spec(16, 1280, 6, 0x3);
  s.spec.frame_gap = 2000;
  const int dx16[4] = {12, -10, 6, -4};
  const int dy16[4] = {4, 2, -3, 5};
  s.scene = [dx16, dy16](int cam, int frame, int row, int col) { return texture(cam, frame, row, col, dx16[cam], dy16[cam], 23); };
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  s.writes.push_back({1, 0x10, 0xE});

  // camera 0 looks ahead and camera 1 backwards, both with their centre at column 640 and row 8
  const int calibration = 144;
  for (int cam = 0; cam < 2; cam++) {
    int base = calibration + 8 * cam;
    float facing = cam == 0 ? 1.0f : -1.0f;
    window_write(s, base + 0, 100.0f, 100.0f);
    window_write(s, base + 1, 640.0f, 8.0f);
    window_write(s, base + 2, facing, 0.0f);
    window_write(s, base + 3, 0.0f, 0.0f);
    window_write(s, base + 4, 1.0f, 0.0f);
    window_write(s, base + 5, 0.0f, 0.0f);
    window_write(s, base + 6, facing, 0.0f);
    window_write(s, base + 7, 0.0f, 0.0f);
  }

  // landmarks 0 and 1 ahead, seen by camera 0 only, and landmark 2 behind, seen by camera 1 only
  const int landmark_staging = 192;
  const float position[3][3] = {{-2.0f, -0.02f, 2.0f}, {2.0f, -0.02f, 2.0f}, {1.0f, -0.02f, -2.0f}};
  for (int landmark = 0; landmark < 3; landmark++) {
    window_write(s, landmark_staging, position[landmark][0], position[landmark][1]);
    window_write(s, landmark_staging + 1, position[landmark][2], 0.0f);
    s.writes.push_back({2, 0x15, uint16_t(0x8000 | landmark)});
  }
  s.writes.push_back({2, 0x16, 1});

  long frame_cycles = plan.line(0, 1, 0).first_cycle - plan.line(0, 0, 0).first_cycle;
  for (long k = 0; k < s.spec.frames; k++) {
    long cycle = 2000 + k * frame_cycles;
    Bits word(128);
    word.set(0, 16, wrap_unsigned(82 + (k % 5), 16));
    word.set(16, 16, wrap_unsigned(-41 + (k % 3), 16));
    word.set(32, 16, wrap_unsigned(20, 16));
    word.set(48, 16, wrap_unsigned(205, 16));
    word.set(64, 16, wrap_unsigned(-102 + (k % 7), 16));
    word.set(80, 16, wrap_unsigned(20091, 16));
    word.set(96, 32, s.spec.time_base + uint32_t(k) * s.spec.frame_time);
    s.imus.push_back({cycle, word});
  }
  s.notes.push_back("camera 0 is disabled, so its views' captures complete at once with zero moments and wait three rounds, while slot 9 of camera 1 is captured and measured");
  return s;
}

// masked_crowd: camera 0 disabled with eight landmarks in its view (views 0,
// 4, ..., 28) ahead of landmark 8, which camera 1 alone sees (view 33). Each
// round gives its two captures from the view after the last one captured, so
// camera 0's views take rounds 1 to 4 and view 33 is captured in round 5 and
// measured after it, although camera 0's views come back after their wait.

Scenario masked_crowd(int) {
  Scenario s;
  s.name = "masked_crowd";
  s.host_mode = false;
  s.spec = short_spec(24, 1280, 8, 0x3);
  s.spec.frame_gap = 2000;
  const int dx16[4] = {12, -10, 6, -4};
  const int dy16[4] = {4, 2, -3, 5};
  s.scene = [dx16, dy16](int cam, int frame, int row, int col) { return texture(cam, frame, row, col, dx16[cam], dy16[cam], 23); };
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);

  s.writes.push_back({1, 0x10, 0xE});

  // camera 0 looks ahead and camera 1 backwards, both with their centre at column 640 and row 12
  const int calibration = 144;
  for (int cam = 0; cam < 2; cam++) {
    int base = calibration + 8 * cam;
    float facing = cam == 0 ? 1.0f : -1.0f;
    window_write(s, base + 0, 100.0f, 100.0f);
    window_write(s, base + 1, 640.0f, 12.0f);
    window_write(s, base + 2, facing, 0.0f);
    window_write(s, base + 3, 0.0f, 0.0f);
    window_write(s, base + 4, 1.0f, 0.0f);
    window_write(s, base + 5, 0.0f, 0.0f);
    window_write(s, base + 6, facing, 0.0f);
    window_write(s, base + 7, 0.0f, 0.0f);
  }

  // landmarks 0 to 7 ahead, 20 columns apart, seen by camera 0 only; landmark 8 behind, seen by camera 1 only
  const int landmark_staging = 192;
  for (int landmark = 0; landmark < 9; landmark++) {
    float x = landmark < 8 ? -1.4f + 0.4f * float(landmark) : 1.0f;
    float z = landmark < 8 ? 2.0f : -2.0f;
    window_write(s, landmark_staging, x, -0.02f);
    window_write(s, landmark_staging + 1, z, 0.0f);
    s.writes.push_back({2, 0x15, uint16_t(0x8000 | landmark)});
  }
  s.writes.push_back({2, 0x16, 1});

  long frame_cycles = plan.line(0, 1, 0).first_cycle - plan.line(0, 0, 0).first_cycle;
  for (long k = 0; k < s.spec.frames; k++) {
    long cycle = 2000 + k * frame_cycles;
    Bits word(128);
    word.set(0, 16, wrap_unsigned(82 + (k % 5), 16));
    word.set(16, 16, wrap_unsigned(-41 + (k % 3), 16));
    word.set(32, 16, wrap_unsigned(20, 16));
    word.set(48, 16, wrap_unsigned(205, 16));
    word.set(64, 16, wrap_unsigned(-102 + (k % 7), 16));
    word.set(80, 16, wrap_unsigned(20091, 16));
    word.set(96, 32, s.spec.time_base + uint32_t(k) * s.spec.frame_time);
    s.imus.push_back({cycle, word});
  }
  s.demand = [](const BlockModel& model) -> std::string {
    if (model.vision().counters().measurements < 1) {
      return "masked_crowd: landmark 8's view (slot 33, camera 1) is never measured";
    }
    return "";
  };
  s.notes.push_back("camera 0 is disabled with eight views ahead of slot 33 of camera 1, which is still captured and measured");
  return s;
}

// tracking: the workload's loop for seven frames with the cameras out of
// step, so that the first views measured are predicted again in a later
// round and measured once more. Its IMU words move the leading one of every
// rate and of the x and y accelerations to another bit in each word. The
// measurement variance is raised to 60 so that the updates keep the landmark
// in front of the cameras, and the noise values are not the defaults either.
// With 60 rather than 64, some products on the second FMA lane carry across
// bits 21 to 28 of its adder's low half, a case that the other runs never
// reach. The near-zero threshold of 2000 lies between the decorrelated row
// moments of the four views' templates (about 1450 and 1890 for cameras 2
// and 1, 2630 and 3740 for cameras 0 and 3), so two views update their
// column alone and two take both updates.

Scenario tracking(int lanes) {
  Scenario s = workload(lanes);
  s.name = "tracking";
  s.spec.frames = 7;
  s.notes.clear();

  // The configuration goes ahead of the landmark request, because a commit
  // made while the filter runs a program replaces the one still waiting.
  const std::vector<RegisterAccess> configuration = {
      {2, 0x20, half(60.0f, 0)},   {2, 0x21, half(60.0f, 1)},   {2, 0x22, half(2000.0f, 0)},
      {2, 0x23, half(2000.0f, 1)}, {2, 0x24, half(3.0e-6f, 0)}, {2, 0x25, half(3.0e-6f, 1)},
      {2, 0x26, half(2.5e-3f, 0)}, {2, 0x27, half(2.5e-3f, 1)},
  };
  s.writes.insert(s.writes.begin(), configuration.begin(), configuration.end());

  // Two pixels of camera 0 are moved so that the first view's template (top
  // 12, left 40) has a = 4033. Its reciprocal is one of the few whose second
  // Newton step carries out of the bits below the kept ones.
  Scene texture_scene = s.scene;
  s.scene = [texture_scene](int cam, int frame, int row, int col) {
    int value = texture_scene(cam, frame, row, col);
    if (cam == 0 && row == 12 && col == 41) {
      value -= 160;
    }
    if (cam == 0 && row == 14 && col == 47) {
      value += 16;
    }
    return std::min(std::max(value, 0), 1023);
  };

  // The cameras run out of step. Each starts its frames some line slots
  // after camera 0, camera 2 starts the frame of period 3 after the IMU word
  // of that period, and camera 1 drops the frame of period 4, so that in the
  // round at the end of period 4 its frame number lags camera 0's.
  s.spec.phase[1] = 1;
  s.spec.phase[2] = 3;
  s.spec.phase[3] = 2;
  s.spec.late.push_back({2, 3, 6});
  s.spec.dropped.push_back({1, 4, 0});

  // A second landmark far to the left projects outside the image in every
  // camera, so the prediction rounds skip its views.
  const int landmark_staging = 192;
  window_write(s, landmark_staging, -2.0f, -0.02f);
  window_write(s, landmark_staging + 1, 2.0f, 0.0f);
  s.writes.push_back({2, 0x15, uint16_t(0x8000 | 1)});

  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);
  long frame_cycles = plan.line(0, 1, 0).first_cycle - plan.line(0, 0, 0).first_cycle;

  // Each IMU word comes after every camera's start of frame in its period,
  // but for camera 2's late frame, because the prediction round at the end
  // of the IMU program names each camera's next frame from the frame starts
  // taken before it.
  long first_imu = plan.line(3, 0, 0).first_cycle + 2000;
  s.imus.clear();
  for (long k = 0; k < s.spec.frames; k++) {
    long cycle = first_imu + k * frame_cycles;
    Bits word(128);
    for (int field = 0; field < 5; field++) {
      int leading_bit = int((k * 5 + field * 3) % 15);
      int value = (1 << leading_bit) | int((k * 37 + field * 11) % (1 << leading_bit));
      word.set(16 * field, 16, wrap_unsigned((k + field) % 2 ? -value : value, 16));
    }
    word.set(80, 16, wrap_unsigned(20091 - 64 * int(k), 16));
    word.set(96, 32, s.spec.time_base + uint32_t(k) * s.spec.frame_time);
    s.imus.push_back({cycle, word});
  }
  s.notes.push_back("the filter tracks one landmark in four out-of-step cameras for seven frames; a second landmark lies outside the image");
  return s;
}

// zero_a_skips: camera 0 alone sees horizontal stripes, so the template that
// the filter captures has a = 0 and c far above the default threshold of 16,
// and every measurement skips its first update and applies its second. In
// zero_a_skips_all the threshold is 1e9, above c, so both are skipped. The
// body stands still: no rotation, and an acceleration equal to the
// configured gravity of 8.0, with dt = 1/1024 s, both exact in FP32.

Scenario zero_a_skips(int, bool threshold_above_c) {
  Scenario s;
  s.name = threshold_above_c ? "zero_a_skips_all" : "zero_a_skips";
  s.host_mode = false;
  s.spec = short_spec(48, 64, 49, 0x1, 8);
  s.scene = [](int, int, int row, int) { return 4 * (60 + 7 * (row % 8)); };

  const float gravity = 8.0f;
  std::vector<std::pair<int, float>> configuration = {{4, gravity}, {5, 1.0f / 1024.0f}};
  if (threshold_above_c) {
    configuration.push_back({1, 1.0e9f});
  }
  for (const auto& value : configuration) {
    s.writes.push_back({2, 0x20 + 2 * value.first, half(value.second, 0)});
    s.writes.push_back({2, 0x21 + 2 * value.first, half(value.second, 1)});
  }

  // camera 0 looks along the body's z axis, and the others keep a zero
  // calibration, so the rounds skip their views
  const int calibration = 144;
  const float words[8][2] = {{100.0f, 100.0f}, {32.5f, 24.5f}, {1.0f, 0.0f}, {0.0f, 0.0f},
                             {1.0f, 0.0f},     {0.0f, 0.0f},   {1.0f, 0.0f}, {0.0f, 0.0f}};
  for (int word = 0; word < 8; word++) {
    window_write(s, calibration + word, words[word][0], words[word][1]);
  }
  const int landmark_staging = 192;
  window_write(s, landmark_staging, 0.0f, 0.0f);
  window_write(s, landmark_staging + 1, 2.0f, 0.0f);
  s.writes.push_back({2, 0x15, 0x8000});
  s.writes.push_back({2, 0x16, 1});

  // The first IMU word's round asks for the capture, which completes in the
  // next frame, and the second word's round predicts the view. The vision
  // core keeps the prediction, so the patch is measured again every time
  // the frame number comes round, every fourth frame to the end.
  PixelStream stream(s.spec, s.scene);
  Planner plan(stream);
  long frame_cycles = plan.line(0, 1, 0).first_cycle - plan.line(0, 0, 0).first_cycle;
  const long imu_frames = 15;
  for (long k = 0; k < 2; k++) {
    Bits word(128);
    word.set(80, 16, wrap_unsigned(long(gravity * 2048.0f), 16));
    word.set(96, 32, s.spec.time_base + uint32_t(imu_frames * k) * s.spec.frame_time);
    s.imus.push_back({2000 + imu_frames * k * frame_cycles, word});
  }
  s.notes.push_back(threshold_above_c ? "every measurement skips both updates" : "every measurement skips its first update and applies its second");
  return s;
}

// ---------------------------------------------------------------------------
// output

struct Writer {
  std::string folder;
  std::string header;

  FILE* open(const std::string& name, const std::string& what) const {
    std::string path = folder + "/" + name;
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) {
      std::fprintf(stderr, "cannot write %s\n", path.c_str());
      std::exit(1);
    }
    std::fprintf(file, "// generated by model/gen_cases (%s): %s\n", header.c_str(), what.c_str());
    return file;
  }
};

std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
  return text;
}

std::unique_ptr<BlockModel> block_run(const PixelStream& stream, const Scenario& s, int lanes, const HostTiming& timing) {
  auto model = std::make_unique<BlockModel>(stream, lanes);
  for (const auto& write : s.writes) {
    model->add_setup_write(write.space, write.address, write.data);
  }
  for (const auto& c : s.commands) {
    model->add_host_command(c.cycle, c.entry);
  }
  for (const auto& mask : s.masks) {
    model->add_mask_write(mask.cycle, mask.mask);
  }
  for (const auto& st : s.stalls) {
    model->add_stall(st.from, st.to);
  }
  for (const auto& imu : s.imus) {
    model->add_imu(imu.cycle, imu.word);
  }
  model->run_block(timing);
  const_cast<VisionModel&>(model->vision()).finish();
  return model;
}

// In closed loop the filter may still wait for a capture when the stream
// ends, which the RTL does as well, so that is no error of the scenario.
void collect_problems(const VisionModel& vision, const std::vector<std::string>& block, const std::string& run, bool closed_loop, std::vector<std::string>& problems) {
  for (const auto& text : vision.ambiguities()) {
    problems.push_back(run + " timing-dependent: " + text);
  }
  for (const auto& text : vision.errors()) {
    if (closed_loop && text.find("capture never completes") != std::string::npos) {
      continue;
    }
    problems.push_back(run + " error: " + text);
  }
  for (const auto& text : block) {
    problems.push_back(run + " timing-dependent: " + text);
  }
}

// Registers that the bench reads through the ring at the end of a run.
std::vector<RegisterAccess> final_registers(BlockModel& model, int lanes) {
  const Counters& c = model.vision().counters();
  std::vector<RegisterAccess> registers;
  int address = 0;
  for (int value : {lanes, c.lane_drops, c.slot_busy_drops, c.discarded_predictions, c.captures, c.measurements}) {
    registers.push_back({1, address++, uint16_t(std::min(value, 0xFFFF))});
  }
  for (int filter_address : {0x00, 0x01, 0x02, 0x03, 0x04, 0x05, host_register::kStatus}) {
    registers.push_back({2, filter_address, model.filter().register_read(uint8_t(filter_address))});
  }
  return registers;
}

// What the pins show, for comparing runs at both ends of the ring's timing:
// read-back entries as a set, poses in order and the final registers.
std::string outcome(BlockModel& model, int lanes) {
  std::vector<std::string> entries;
  for (const auto& entry : model.readback()) {
    entries.push_back(entry.hex());
  }
  std::sort(entries.begin(), entries.end());
  std::string text;
  for (const auto& entry : entries) {
    text += entry + "\n";
  }
  for (const auto& pose : model.poses()) {
    text += pose.hex() + "\n";
  }
  for (const auto& r : final_registers(model, lanes)) {
    text += hex(uint64_t(r.space * 256 + r.address), 3) + " " + hex(r.data, 4) + "\n";
  }
  return text;
}

bool write_case(const std::string& root, Scenario s, int lanes) {
  PixelStream stream(s.spec, s.scene);
  std::vector<std::string> problems;
  if (s.host_mode) {
    s.writes.insert(s.writes.begin(), RegisterAccess{2, host_register::kMode, 1});
  }

  // the IMU words move off any instant at which they would meet a
  // measurement at the idle filter
  std::unique_ptr<BlockModel> model;
  for (int attempt = 0; attempt < 40 && !s.core_only; attempt++) {
    model = block_run(stream, s, lanes, kNominal);
    if (model->imu_collisions().empty()) {
      break;
    }
    for (size_t index : model->imu_collisions()) {
      for (size_t k = index; k < s.imus.size(); k++) {
        s.imus[k].cycle += 3 * BlockModel::kGuard;
      }
    }
  }
  if (s.core_only) {
    model = std::make_unique<BlockModel>(stream, lanes);
    for (const auto& c : s.commands) {
      model->add_command(c.cycle, c.entry);
    }
  } else {
    collect_problems(model->vision(), model->ambiguities(), "nominal", !s.host_mode, problems);
  }

  // the same pins at the fast and slow end of the ring's timing
  std::string expected = outcome(*model, lanes);
  for (const auto& end : {std::make_pair("fast", kFast), std::make_pair("slow", kSlow)}) {
    if (s.core_only) {
      break;
    }
    auto other = block_run(stream, s, lanes, end.second);
    collect_problems(other->vision(), other->ambiguities(), end.first, !s.host_mode, problems);
    if (outcome(*other, lanes) != expected) {
      problems.push_back(std::string(end.first) + " ring timing changes the outcome at the pins");
    }
  }

  // the vision core alone, with the commands as they reached it
  BlockModel core(stream, lanes);
  for (const auto& c : model->commands()) {
    core.add_command(c.cycle, c.entry);
  }
  for (const auto& mask : model->core_masks()) {
    core.add_core_mask(mask.cycle, mask.mask);
  }
  for (const auto& st : s.stalls) {
    core.add_stall(st.from, st.to);
  }
  core.run_vision();
  const_cast<VisionModel&>(core.vision()).finish();
  collect_problems(core.vision(), {}, "vision core", !s.host_mode, problems);
  if (s.demand && model) {
    std::string wrong = s.demand(*model);
    if (!wrong.empty()) {
      problems.push_back(wrong);
    }
  }

  const VisionModel& vision = s.core_only ? core.vision() : model->vision();
  if (!problems.empty()) {
    // the decisions and commands help to move a command off a decision point
    if (std::getenv("GEN_TRACE")) {
      for (const auto& d : vision.decisions()) {
        std::fprintf(stderr, "%8ld  %s\n", d.cycle, d.text.c_str());
      }
      for (const auto& c : model->commands()) {
        std::fprintf(stderr, "command %8ld %016llx\n", c.cycle, (unsigned long long)c.entry);
      }
    }
    for (const auto& text : problems) {
      std::fprintf(stderr, "%s: %s\n", s.name.c_str(), text.c_str());
    }
    return false;
  }

  std::string folder = root + "/" + s.name;
  std::string command = "mkdir -p '" + folder + "' && rm -f '" + folder + "'/*.hex '" + folder + "'/*.txt";
  if (std::system(command.c_str()) != 0) {
    return false;
  }
  Writer w{folder, "scenario " + s.name + ", LANES " + std::to_string(lanes)};

  FILE* f = w.open("pixels.hex", "pixel port, one word a pclk cycle or an idle run");
  for (uint32_t word : stream.words()) {
    std::fprintf(f, "%s\n", hex(word, 6).c_str());
  }
  std::fclose(f);

  std::vector<RingWrite> writes = model->ring_writes();
  f = w.open("ring.hex", "ring writes: [63:32] pclk cycle, [28] timed, [25:24] space, [23:16] address, [15:0] data");
  for (const auto& write : writes) {
    uint64_t word = (uint64_t(write.cycle) << 32) | (uint64_t(write.timed) << 28) | (uint64_t(write.space) << 24) | (uint64_t(write.address) << 16) | write.data;
    std::fprintf(f, "%s\n", hex(word, 16).c_str());
  }
  std::fclose(f);

  f = w.open("commands.hex", "command FIFO entries at the vision core: [95:64] pclk cycle, [63:0] entry");
  for (const auto& c : model->commands()) {
    std::fprintf(f, "%s%s\n", hex(uint64_t(c.cycle), 8).c_str(), hex(c.entry, 16).c_str());
  }
  std::fclose(f);

  f = w.open("stalls.hex", "reader stalls: [63:32] first pclk cycle, [31:0] first cycle after");
  for (const auto& st : s.stalls) {
    std::fprintf(f, "%s%s\n", hex(uint64_t(st.from), 8).c_str(), hex(uint64_t(st.to), 8).c_str());
  }
  std::fclose(f);

  f = w.open("measurements.hex", "measurement FIFO entries at the vision core, in model order, compared as a set");
  for (const auto& e : core.vision().delivered()) {
    std::fprintf(f, "%s\n", e.word.hex().c_str());
  }
  std::fclose(f);

  const Counters& c = core.vision().counters();
  f = w.open("counters.hex", "space 1 registers 0x00 to 0x05 of the vision core at the end of the run");
  for (int value : {lanes, c.lane_drops, c.slot_busy_drops, c.discarded_predictions, c.captures, c.measurements}) {
    std::fprintf(f, "%s\n", hex(uint64_t(value), 4).c_str());
  }
  std::fclose(f);

  f = w.open("readback.hex", "entries read back at space 2 0x40 to 0x4F, in model order, compared as a set");
  for (const auto& entry : model->readback()) {
    std::fprintf(f, "%s\n", entry.hex().c_str());
  }
  std::fclose(f);

  std::vector<RegisterAccess> registers;
  if (!s.core_only) {
    registers = final_registers(*model, lanes);
  }
  f = w.open("registers.hex", "registers at the end of the run: [25:24] space, [23:16] address, [15:0] value");
  for (const auto& r : registers) {
    std::fprintf(f, "%s\n", hex((uint64_t(r.space) << 24) | (uint64_t(r.address) << 16) | r.data, 7).c_str());
  }
  std::fclose(f);

  f = w.open("imu.hex", "IMU words: [159:128] pclk cycle from which it is offered, [127:0] word");
  for (const auto& imu : model->imus()) {
    std::fprintf(f, "%s%s\n", hex(uint64_t(imu.cycle), 8).c_str(), imu.word.hex().c_str());
  }
  std::fclose(f);

  f = w.open("poses.hex", "pose words in order");
  for (const auto& pose : model->poses()) {
    std::fprintf(f, "%s\n", pose.hex().c_str());
  }
  std::fclose(f);

  f = w.open("sizes.hex", "entries in pixels, commands, stalls, measurements, imu, poses; stream cycles; ring writes; end cycle; read-back entries; registers");
  for (size_t n : {stream.words().size(), model->commands().size(), s.stalls.size(), core.vision().delivered().size(), model->imus().size(), model->poses().size(), size_t(stream.length()), writes.size(), size_t(std::max(model->finished(), stream.length())), model->readback().size(), registers.size()}) {
    std::fprintf(f, "%s\n", hex(uint64_t(n), 8).c_str());
  }
  std::fclose(f);

  f = w.open("decisions.txt", "the model's decisions in the block, for reading");
  for (const auto& note : s.notes) {
    std::fprintf(f, "# %s\n", note.c_str());
  }
  for (const auto& d : vision.decisions()) {
    std::fprintf(f, "%8ld  %s\n", d.cycle, d.text.c_str());
  }
  std::fclose(f);

  const Counters& top = vision.counters();
  std::printf("%-16s %7ld cycles, run ends %7ld, %3zu commands, %3zu ring writes, %3zu read back, %3zu core entries, drops %d/%d, discarded %d, captures %d, measurements %d, poses %zu, updates %d\n",
              s.name.c_str(), stream.length(), std::max(model->finished(), stream.length()), model->commands().size(), writes.size(), model->readback().size(), core.vision().delivered().size(), top.lane_drops, top.slot_busy_drops, top.discarded_predictions, top.captures, top.measurements, model->poses().size(), int(model->filter().register_read(0)));
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: gen_cases PACKAGE OUTPUT_DIR [SCENARIO...]\n");
    return 2;
  }
  int lanes = read_lanes(argv[1]);
  std::string root = argv[2];
  std::map<std::string, std::function<Scenario(int)>> scenarios = {
      {"workload", workload},
      {"late_prediction", late_prediction},
      {"dense_band", dense_band},
      {"back_to_back", back_to_back},
      {"retire_queued", retire_queued},
      {"lane_overflow", lane_overflow},
      {"zero_a_capture", zero_a_capture},
      {"window_columns", window_columns},
      {"stalls", stalls},
      {"masked_capture", masked_capture},
      {"masked_frames", masked_frames},
      {"masked_tracking", masked_tracking},
      {"masked_crowd", masked_crowd},
      {"tracking", tracking},
      {"zero_a_skips", [](int lanes) { return zero_a_skips(lanes, false); }},
      {"zero_a_skips_all", [](int lanes) { return zero_a_skips(lanes, true); }},
  };
  std::vector<std::string> chosen;
  for (int i = 3; i < argc; i++) {
    chosen.push_back(argv[i]);
  }
  if (chosen.empty()) {
    for (const auto& entry : scenarios) {
      chosen.push_back(entry.first);
    }
  }
  bool good = true;
  for (const auto& name : chosen) {
    auto it = scenarios.find(name);
    if (it == scenarios.end()) {
      std::fprintf(stderr, "no scenario %s\n", name.c_str());
      return 2;
    }
    good = write_case(root, it->second(lanes), lanes) && good;
  }
  return good ? 0 : 1;
}
