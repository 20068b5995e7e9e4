#include "pattern.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

uint32_t hash(uint32_t x) {
  x ^= x >> 16;
  x *= 0x7FEB352Du;
  x ^= x >> 15;
  x *= 0x846CA68Bu;
  x ^= x >> 16;
  return x;
}

uint8_t clip(double value) {
  long v = std::lround(value);
  if (v < 1)
    return 1;
  if (v > 254)
    return 254;
  return static_cast<uint8_t>(v);
}

}  // namespace

// MOVING TEXTURE
MovingTexture::MovingTexture(Kind kind, double first, double second, uint32_t seed)
    : kind_(kind), first_(first), second_(second), seed_(seed) {}

double MovingTexture::lattice(int x, int y) const {
  uint32_t h = hash(static_cast<uint32_t>(x) * 0x9E3779B1u ^ hash(static_cast<uint32_t>(y) + seed_));
  return (h & 0xFFFF) / 65535.0;
}

// Value noise on a 6-pixel lattice plus two slow gratings, so that every block
// has texture in both directions and the SAD surface has one clear minimum
double MovingTexture::texture(double x, double y) const {
  double gx = x / 6.0, gy = y / 6.0;
  int ix = static_cast<int>(std::floor(gx)), iy = static_cast<int>(std::floor(gy));
  double fx = gx - ix, fy = gy - iy;
  fx = fx * fx * (3 - 2 * fx);
  fy = fy * fy * (3 - 2 * fy);
  double top = lattice(ix, iy) * (1 - fx) + lattice(ix + 1, iy) * fx;
  double bottom = lattice(ix, iy + 1) * (1 - fx) + lattice(ix + 1, iy + 1) * fx;
  double noise = top * (1 - fy) + bottom * fy;
  double phase = (seed_ % 97) * 0.07;
  double grating = std::sin(x * 0.31 + phase) * std::cos(y * 0.23 - phase) + 0.5 * std::sin((x + y) * 0.13);
  return 128.0 + 80.0 * (noise - 0.5) * 2.0 + 30.0 * grating;
}

uint8_t MovingTexture::luma(int field, int parity, int line, int x) const {
  double frame_y = 2.0 * line + parity;
  switch (kind_) {
    case kPan:
      return clip(texture(x - field * first_, frame_y - field * second_));
    case kZoom: {
      double scale = std::pow(1.0 + first_, field % 8);
      return clip(texture(centre_x_ + (x - centre_x_) / scale, centre_y_ + (frame_y - centre_y_) / scale));
    }
    case kNoise:
      return clip(1 + hash(static_cast<uint32_t>(field) * 7919u ^ hash(line * 4096u + x + seed_)) % 254);
  }
  return 128;
}

// SCENE EFFECTS
SceneEffects::SceneEffects(std::unique_ptr<LumaPattern> first) {
  scenes_.push_back(Scene{0, std::move(first)});
}

void SceneEffects::add_scene(int field, std::unique_ptr<LumaPattern> picture) {
  auto at = scenes_.begin();
  while (at != scenes_.end() && at->field <= field)
    ++at;
  scenes_.insert(at, Scene{field, std::move(picture)});
}

void SceneEffects::add_flash(int field, int codes) { flashes_.push_back({field, codes}); }

void SceneEffects::add_fade(int field, int fields, int step) { fades_.push_back(Fade{field, fields, step, false}); }

void SceneEffects::add_fade_to_black(int field, int step) { fades_.push_back(Fade{field, 0, step, true}); }

void SceneEffects::add_noise(int amplitude, uint32_t seed) {
  noise_amplitude_ = amplitude;
  noise_seed_ = seed;
}

uint8_t SceneEffects::luma(int field, int parity, int line, int x) const {
  const LumaPattern* picture = scenes_.front().picture.get();
  for (const auto& scene : scenes_)
    if (scene.field <= field)
      picture = scene.picture.get();
  double value = picture->luma(field, parity, line, x);

  double gain = 1.0, offset = 0.0;
  for (const auto& fade : fades_) {
    int steps = field - fade.field + 1;
    if (steps <= 0)
      continue;
    if (fade.to_black) {
      gain *= std::max(0.0, 1.0 - fade.step * steps / 127.0);
    } else {
      offset += fade.step * std::min(steps, fade.fields);
    }
  }
  // Black is code 1 here, so a fade to black scales the distance from it
  value = 1.0 + (value - 1.0) * gain + offset;
  for (const auto& flash : flashes_)
    if (flash.first == field)
      value += flash.second;
  if (noise_amplitude_ > 0) {
    uint32_t h = hash(static_cast<uint32_t>(field) * 0x9E3779B1u ^ hash(static_cast<uint32_t>(line) * 4096u + x + noise_seed_));
    value += static_cast<int>(h % (2u * noise_amplitude_ + 1)) - noise_amplitude_;
  }
  return clip(value);
}

// SEQUENCE FILE
SequenceFile::SequenceFile(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in)
    throw std::runtime_error("cannot open sequence file " + path);
  std::string head;
  std::getline(in, head);
  std::istringstream fields(head);
  std::string magic;
  fields >> magic >> width_ >> height_ >> fields_ >> first_parity_;
  if (!fields || magic != "MESEQ" || width_ <= 0 || height_ <= 0 || fields_ <= 0 || first_parity_ < 0 ||
      first_parity_ > 1)
    throw std::runtime_error("bad MESEQ header in " + path + ": " + head);
  size_t size = static_cast<size_t>(width_) * height_ * fields_;
  luma_.resize(size);
  in.read(reinterpret_cast<char*>(luma_.data()), static_cast<std::streamsize>(size));
  if (static_cast<size_t>(in.gcount()) != size)
    throw std::runtime_error("sequence file " + path + " is short: " + std::to_string(in.gcount()) + " of " +
                             std::to_string(size) + " bytes");
  // 0 and 255 would put a reserved code on the bus, so they are moved to 1 and 254
  for (auto& value : luma_) {
    if (value == 0 || value == 255) {
      value = value == 0 ? 1 : 254;
      ++clipped_;
    }
  }
}

uint8_t SequenceFile::luma(int field, int, int line, int x) const {
  int f = field % fields_;
  int y = line < 0 ? 0 : (line >= height_ ? height_ - 1 : line);
  int c = x < 0 ? 0 : (x >= width_ ? width_ - 1 : x);
  return luma_[(static_cast<size_t>(f) * height_ + y) * width_ + c];
}

void write_sequence(const std::string& path, const LumaPattern& pattern, int width, int height, int fields,
                    int first_parity) {
  std::ofstream out(path, std::ios::binary);
  if (!out)
    throw std::runtime_error("cannot write " + path);
  out << "MESEQ " << width << " " << height << " " << fields << " " << first_parity << "\n";
  for (int f = 0; f < fields; ++f)
    for (int y = 0; y < height; ++y)
      for (int x = 0; x < width; ++x)
        out.put(static_cast<char>(pattern.luma(f, (first_parity + f) & 1, y, x)));
}

}  // namespace tb
