// Transaction-level model of the vision side on pclk
#ifndef LOBELIA_VISION_MODEL_H
#define LOBELIA_VISION_MODEL_H

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "bits.h"
#include "scene.h"

// Slot word, measurement entry and command fields, as in the package.
namespace layout {
constexpr int kSlots = 128;
constexpr int kCameraLsb = 0;
constexpr int kFrameLsb = 2;
constexpr int kGenerationBit = 4;
constexpr int kTopLsb = 5;
constexpr int kLeftLsb = 15;
constexpr int kDriftLsb = 26;
constexpr int kMomentALsb = 36;
constexpr int kMomentBLsb = 57;
constexpr int kMomentCLsb = 79;
constexpr int kTimestampLsb = 100;
constexpr int kSumLsb[4] = {132, 160, 188, 216};
constexpr int kSumWidth = 28;
constexpr int kEntrySlotLsb = 244;
constexpr int kEntryKindLsb = 251;
constexpr int kCommandSlotLsb = 2;
constexpr int kCommandPredLsb = 9;
constexpr int kKindPredict = 0;
constexpr int kKindCapture = 1;
constexpr int kKindRetire = 2;
constexpr int kEntryMeasurement = 0;
constexpr int kEntryCaptured = 1;
constexpr int kEntryFrameStart = 2;
}  // namespace layout

// Prediction fields, slot word [35:0].
struct Prediction {
  int camera = 0;
  int frame = 0;
  int generation = 0;
  int top = 0;
  int left = 0;
  int drift = 0;  // signed, 1/16 pixel per row

  uint64_t pack() const;
  static Prediction unpack(uint64_t bits);
};

uint64_t make_command(int kind, int slot, const Prediction& prediction);

// One captured template with its moments.
struct Template {
  uint8_t intensity[8][8] = {};
  int8_t gx[8][8] = {};
  int8_t gy[8][8] = {};
  uint32_t a = 0;
  int32_t b = 0;
  uint32_t c = 0;

  Bits row_word(int row) const;  // 192 bits: gy word, gx, intensity
};

// Template of the window at (top, left) of one camera frame; zero when the
// window leaves the active image.
Template capture_template(const PixelStream& stream, int cam, int frame, int top, int left);

struct Entry {
  long cycle = 0;
  int slot = 0;
  int kind = 0;
  Bits word{256};
};

struct Counters {
  int lane_drops = 0;
  int slot_busy_drops = 0;
  int discarded_predictions = 0;
  int captures = 0;
  int measurements = 0;
  int frame_starts = 0;
};

// One scheduling decision, for the run log.
struct Decision {
  long cycle;
  std::string text;
};

class VisionModel {
 public:
  VisionModel(const PixelStream& stream, int lanes);

  // The measurement FIFO's reader: always ready (the vision core's own
  // bench), or popped by the caller.
  void set_reader_always_ready(bool always) { reader_always_ready_ = always; }

  void command(long cycle, uint64_t entry);
  // a write of the camera enable mask (space 1, 0x10) taking effect at the cycle
  void camera_mask(long cycle, int mask);
  void run_until(long cycle);
  void run_all();

  bool fifo_empty() const { return fifo_.empty(); }
  const Entry& fifo_head() const { return fifo_.front(); }
  Entry pop(long cycle);

  const std::vector<Entry>& delivered() const { return delivered_; }
  const Counters& counters() const { return counters_; }
  const std::vector<std::string>& ambiguities() const { return ambiguities_; }
  const std::vector<std::string>& errors() const { return errors_; }
  const std::vector<Decision>& decisions() const { return decisions_; }
  // Commands still waiting and captures never completed, at the end.
  void finish();
  long now() const { return now_; }
  int lanes() const { return lanes_; }

  // Cycles allowed on either side of an RTL decision point before the model
  // calls the outcome timing-dependent.
  static constexpr long kGuard = 24;
  // Row end to slot word update, through the completion queue.
  static constexpr long kRowLatency = 80;

  // Both FIFOs hold eight entries in their storage and one in a head register
  // on the read side. A slot's measurement has left once it is in the FIFO or
  // in the sender's output register, which waits there while the FIFO is full.
  static constexpr size_t kFifoStorage = 8;
  static constexpr size_t kFifoEntries = kFifoStorage + 1;
  static constexpr size_t kEntriesInFlight = kFifoEntries + 1;

 private:
  enum class Kind { Command, LineStart, LineEnd, Mask };
  struct Event {
    Kind kind;
    long index;  // line index or command number
  };

  struct Slot {
    Prediction header;
    bool valid = false;
    bool accumulating = false;
    bool done = false;
    int patch_frame = -1;
    int rows = 0;
    long patch = 0;
    uint32_t timestamp = 0;
    int64_t sums[4] = {};
    bool has_template = false;
    Template templ;
    long last_change = -1000000;
    long expected_done = -1000000;
  };

  struct RowSums {
    int slot;
    long patch;
    int row;
    int64_t sums[4];
  };

  struct Engine {
    bool busy = false;
    bool capturing = false;
    int slot = 0;
    Prediction request;
    long accepted = 0;
    int frame = -1;
  };

  void schedule(long cycle, Kind kind, long index);
  void drain_commands(long cycle);
  void apply_command(long cycle, uint64_t entry);
  void line_start(int index);
  void line_end(int index);
  void accept_capture(long cycle, int slot, const Prediction& request);
  void complete_zero(long cycle, Engine& engine);
  void send(long cycle);
  void note(long cycle, const std::string& text);
  void ambiguous(long cycle, const std::string& text);

  const PixelStream& stream_;
  int lanes_;
  bool reader_always_ready_ = true;
  long now_ = 0;
  long sequence_ = 0;
  long next_patch_ = 1;
  std::multimap<std::pair<long, long>, Event> events_;
  std::vector<uint64_t> commands_;
  std::vector<int> masks_;
  std::vector<long> mask_cycles_;
  // Each camera's enable bit as taken at its latest start of frame. A frame
  // that starts disabled starts no patch, sends no frame start and completes
  // a capture whose window lies in it at once.
  int mask_ = 0xF;
  bool frame_enabled_[4] = {true, true, true, true};
  Slot slots_[layout::kSlots];
  Engine engines_[2];
  std::deque<uint64_t> command_queue_;
  std::deque<Entry> captured_;
  // one frame start waits per camera while the FIFO is full; a newer one replaces it
  bool frame_start_waiting_[4] = {};
  Entry frame_start_[4];
  std::map<int, std::vector<RowSums>> line_rows_;
  std::deque<Entry> fifo_;
  std::vector<Entry> delivered_;
  Counters counters_;
  std::vector<std::string> ambiguities_;
  std::vector<std::string> errors_;
  std::vector<Decision> decisions_;
};

#endif
