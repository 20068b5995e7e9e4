#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace tb {

// Luma of pixel x of active line y of source field index, 1 to 254 so that no
// active sample can form a timing reference code
class LumaPattern {
 public:
  virtual ~LumaPattern() = default;
  virtual uint8_t luma(int field, int parity, int line, int x) const = 0;
};

// Smooth texture in frame coordinates, moved per field by a translation or a zoom
class MovingTexture : public LumaPattern {
 public:
  enum Kind { kPan, kZoom, kNoise };
  MovingTexture(Kind kind, double first, double second, uint32_t seed);
  uint8_t luma(int field, int parity, int line, int x) const override;

  // Zoom centre in pixels and frame lines
  void set_centre(double x, double y) { centre_x_ = x; centre_y_ = y; }

 private:
  double texture(double x, double y) const;
  double lattice(int x, int y) const;

  Kind kind_;
  double first_;                  // pan: pixels per field; zoom: scale step per field
  double second_;                 // pan: frame lines per field
  uint32_t seed_;
  double centre_x_ = 32.0;
  double centre_y_ = 24.0;
};

// MESEQ file: "MESEQ <width> <height> <fields> <first_parity>\n", then raw luma
class SequenceFile : public LumaPattern {
 public:
  explicit SequenceFile(const std::string& path);
  uint8_t luma(int field, int parity, int line, int x) const override;
  int width() const { return width_; }
  int height() const { return height_; }
  int fields() const { return fields_; }
  int first_parity() const { return first_parity_; }
  int clipped() const { return clipped_; }

 private:
  int width_ = 0, height_ = 0, fields_ = 0, first_parity_ = 0;
  int clipped_ = 0;
  std::vector<uint8_t> luma_;
};

// Scene changes and luma effects over another pattern, each from a source field on
class SceneEffects : public LumaPattern {
 public:
  explicit SceneEffects(std::unique_ptr<LumaPattern> first);
  uint8_t luma(int field, int parity, int line, int x) const override;

  void add_scene(int field, std::unique_ptr<LumaPattern> picture);
  void add_flash(int field, int codes);
  void add_fade(int field, int fields, int step);  // STEP codes added per field
  void add_fade_to_black(int field, int step);     // the mean falls STEP codes per field
  void add_noise(int amplitude, uint32_t seed);     // uniform in +/- amplitude, new every field

 private:
  struct Scene {
    int field;
    std::unique_ptr<LumaPattern> picture;
  };
  struct Fade {
    int field, fields, step;
    bool to_black;
  };
  std::vector<Scene> scenes_;     // in order of their first field
  std::vector<std::pair<int, int>> flashes_;
  std::vector<Fade> fades_;
  int noise_amplitude_ = 0;
  uint32_t noise_seed_ = 0;
};

// Luma held at one value, for still and flat scenes
class FlatPicture : public LumaPattern {
 public:
  explicit FlatPicture(int value) : value_(value) {}
  uint8_t luma(int, int, int, int) const override { return static_cast<uint8_t>(value_); }

 private:
  int value_;
};

void write_sequence(const std::string& path, const LumaPattern& pattern, int width, int height, int fields,
                    int first_parity);

}  // namespace tb
