// Synthetic camera images and the pixel stream that carries them
#ifndef LOBELIA_SCENE_H
#define LOBELIA_SCENE_H

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

// Intensity of camera cam, frame index frame (the camera's own count of the
// frames it has sent, from 0), row and column; 10 bits.
using Scene = std::function<int(int cam, int frame, int row, int col)>;

// Smooth value noise on an 8-pixel lattice, moving by (dx, dy) per frame in
// 1/16 pixel; the building block of every scene.
int texture(int cam, int frame, int row, int col, int dx16, int dy16, uint32_t seed);

// One camera line as it appears on the pixel port.
struct Line {
  int cam = 0;
  int frame = 0;         // the camera's own count of frames sent, from 0
  int frame_number = 0;  // 2-bit frame number that the block keeps
  int row = 0;
  uint32_t timestamp = 0;
  long first_cycle = 0;  // first timestamp word
  long sol_cycle = 0;    // first active pixel
  long eol_cycle = 0;    // last active pixel
};

// A frame that one camera starts some line slots late, or drops.
struct FrameShift {
  int cam = 0;
  int period = 0;  // frame period of the stream, from 0
  int slots = 0;   // extra line slots of delay; unused for a drop
};

struct StreamSpec {
  int rows = 32;
  int width = 96;
  int frames = 2;
  int camera_mask = 0xF;
  int line_gap = 4;     // idle cycles after every line
  int frame_gap = 64;   // idle cycles after the last line of a frame
  long lead_in = 32;    // idle cycles before the first word
  uint32_t time_base = 1000;    // timestamp of frame 0, row 0, camera 0 (us)
  uint32_t frame_time = 8333;   // us per frame (120 fps)
  uint32_t line_time = 8;       // us per row

  // Cameras out of step. Each camera's frames start phase[cam] line slots
  // after camera 0's, a late frame starts later again, and a dropped frame
  // sends nothing. With any of these set the stream is laid on a grid of
  // line slots, one sub-slot per enabled camera, and a slot that a camera
  // leaves empty is idle.
  int phase[4] = {0, 0, 0, 0};
  std::vector<FrameShift> late;
  std::vector<FrameShift> dropped;

  bool in_step() const { return phase[0] == 0 && phase[1] == 0 && phase[2] == 0 && phase[3] == 0 && late.empty() && dropped.empty(); }
};

// Pixel port words, one per pclk cycle from the stream's start. Bit layout of
// a word: [9:0] data, [11:10] camera, [12] sol, [13] eol, [14] sof, [15] eof,
// [16] ts; an idle run is [23] = 1 with its length in [19:0].
class PixelStream {
 public:
  PixelStream(const StreamSpec& spec, const Scene& scene);

  const std::vector<Line>& lines() const { return lines_; }
  const std::vector<uint32_t>& words() const { return words_; }
  long length() const { return length_; }
  const StreamSpec& spec() const { return spec_; }
  int pixel(const Line& line, int col) const { return scene_(line.cam, line.frame, line.row, col); }
  int pixel_at(int cam, int frame, int row, int col) const { return scene_(cam, frame, row, col); }

  // Index of the line of camera cam, frame and row, or -1.
  int find(int cam, int frame, int row) const;

  // Last active pixel of the previous line of the same camera, or the
  // stream's start.
  long previous_eol(int index) const;

 private:
  void idle(long cycles);
  void emit_line(int cam, int frame, int row, uint32_t timestamp);
  void build_in_step();
  void build_out_of_step();

  StreamSpec spec_;
  Scene scene_;
  std::vector<Line> lines_;
  std::vector<uint32_t> words_;
  long length_ = 0;
};

#endif
