// Synthetic interlaced test sequences with known sub-pixel motion.
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "me_model.h"

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kClassUndefined = 0;
constexpr int kClassTextured = 1;
constexpr int kClassFlat = 2;
constexpr int kClassOutOfRange = 3;

// RANDOM NUMBERS
// Own generator so that a parameter file gives the same scene with every C++ library
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  double uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }
  double gaussian() {
    double radius = std::sqrt(-2.0 * std::log(1.0 - uniform()));
    return radius * std::cos(2.0 * kPi * uniform());
  }
};

// SCENE DESCRIPTION
struct Texture {
  std::vector<double> frequency_x;  // cycles per pixel
  std::vector<double> frequency_y;  // cycles per frame line
  std::vector<double> phase_x;
  std::vector<double> phase_y;
  double amplitude = 0;
};

struct Rectangle {
  double x = 0, y = 0, width = 0, height = 0;  // pixels and frame lines
};

enum class LayerKind { Background, Strip, Object };

struct Layer {
  LayerKind kind = LayerKind::Background;
  double velocity_x = 0;  // pixels per field
  double velocity_y = 0;  // frame lines per field
  double zoom = 1;        // scale per field about the picture centre, background only
  double strip_begin = 0, strip_end = 0;
  Rectangle object;       // position at field 0
  int texture_index = 0;
};

struct Scene {
  int width = 1920;
  int height = 540;  // field lines
  int fields = 10;
  int first_parity = 0;
  uint64_t seed = 1;
  int terms = 48;
  double contrast = 32;
  double mean = 128;
  double noise = 0;
  double min_frequency = 0.004;
  double max_frequency = 0.3;
  std::vector<Layer> layers;  // background first, then strips, then objects
  std::vector<Rectangle> flat;
  double centre_x = 960, centre_y = 540;
  int first_field = 0;        // field where the scene starts
  int epoch = 0;              // scenes before it, which selects its textures
};

// Scenes in field order, and the luma changes of flashes and fades per field
struct Script {
  std::vector<Scene> scenes;
  std::vector<double> offset;
  std::vector<double> gain;
};

const Scene& scene_of(const Script& script, int field) {
  size_t index = 0;
  while (index + 1 < script.scenes.size() && script.scenes[index + 1].first_field <= field) ++index;
  return script.scenes[index];
}

// PARAMETER FILE
// A scene inherits every setting of the scene before it. Its first strip,
// object or flat line replaces the inherited list of that kind.

struct Draft {
  Scene scene;
  std::vector<Layer> strips, objects;
  bool strips_given = false, objects_given = false, flat_given = false;
};

struct Change {
  std::string kind;
  int first = 0, last = 0;
  double step = 0;
};

Script read_parameters(const std::string& path, int override_width, int override_height, int override_fields) {
  std::ifstream input(path);
  if (!input) throw std::runtime_error(path + ": cannot open");

  std::vector<Draft> drafts(1);
  drafts[0].scene.layers.push_back(Layer{});
  std::vector<int> cuts;
  std::vector<Change> changes;
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    ++number;
    const size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream fields(text);
    std::string key;
    if (!(fields >> key)) continue;

    auto where = [&]() { return path + ":" + std::to_string(number) + ": "; };
    auto need = [&](std::initializer_list<double*> values) {
      for (double* value : values)
        if (!(fields >> *value)) throw std::runtime_error(where() + "too few values for '" + key + "'");
      std::string rest;
      if (fields >> rest) throw std::runtime_error(where() + "unexpected '" + rest + "'");
    };
    auto global = [&]() {
      if (drafts.size() > 1) throw std::runtime_error(where() + "'" + key + "' must come before the first scene");
    };

    Draft& draft = drafts.back();
    Scene& scene = draft.scene;
    double a = 0, b = 0, c = 0, d = 0, e = 0, f = 0;
    if (key == "size") {
      global();
      need({&a, &b});
      scene.width = static_cast<int>(a);
      scene.height = static_cast<int>(b);
    } else if (key == "fields") {
      global();
      need({&a});
      scene.fields = static_cast<int>(a);
    } else if (key == "first_parity") {
      global();
      need({&a});
      scene.first_parity = static_cast<int>(a);
    } else if (key == "seed") {
      need({&a});
      scene.seed = static_cast<uint64_t>(a);
    } else if (key == "terms") {
      need({&a});
      scene.terms = static_cast<int>(a);
    } else if (key == "contrast") {
      need({&scene.contrast});
    } else if (key == "mean") {
      need({&scene.mean});
    } else if (key == "noise") {
      need({&scene.noise});
    } else if (key == "frequency") {
      need({&scene.min_frequency, &scene.max_frequency});
    } else if (key == "pan") {
      need({&scene.layers[0].velocity_x, &scene.layers[0].velocity_y});
    } else if (key == "zoom") {
      need({&scene.layers[0].zoom});
    } else if (key == "strip") {
      need({&a, &b, &c, &d});
      if (!draft.strips_given) draft.strips.clear();
      draft.strips_given = true;
      Layer layer;
      layer.kind = LayerKind::Strip;
      layer.strip_begin = a;
      layer.strip_end = b;
      layer.velocity_x = c;
      layer.velocity_y = d;
      draft.strips.push_back(layer);
    } else if (key == "object") {
      need({&a, &b, &c, &d, &e, &f});
      if (!draft.objects_given) draft.objects.clear();
      draft.objects_given = true;
      Layer layer;
      layer.kind = LayerKind::Object;
      layer.object = {a, b, c, d};
      layer.velocity_x = e;
      layer.velocity_y = f;
      draft.objects.push_back(layer);
    } else if (key == "flat") {
      need({&a, &b, &c, &d});
      if (!draft.flat_given) scene.flat.clear();
      draft.flat_given = true;
      scene.flat.push_back({a, b, c, d});
    } else if (key == "cut") {
      need({&a});
      cuts.push_back(static_cast<int>(a));
    } else if (key == "scene") {
      need({&a});
      if (static_cast<int>(a) <= scene.first_field)
        throw std::runtime_error(where() + "a scene must start after the scene before it");
      Draft next = draft;
      next.scene.first_field = static_cast<int>(a);
      next.strips_given = next.objects_given = next.flat_given = false;
      drafts.push_back(next);
    } else if (key == "flash") {
      need({&a, &b});
      changes.push_back({key, static_cast<int>(a), static_cast<int>(a), b});
    } else if (key == "fade" || key == "fade_black") {
      need({&a, &b, &c});
      if (b < a) throw std::runtime_error(where() + "a fade must end at or after its first field");
      changes.push_back({key, static_cast<int>(a), static_cast<int>(b), c});
    } else {
      throw std::runtime_error(where() + "unknown key '" + key + "'");
    }
  }

  // A cut starts a scene with the settings in force
  for (int cut : cuts) {
    size_t index = 0;
    while (index + 1 < drafts.size() && drafts[index + 1].scene.first_field <= cut) ++index;
    if (drafts[index].scene.first_field == cut)
      throw std::runtime_error(path + ": cut " + std::to_string(cut) + " falls on the start of a scene");
    Draft copy = drafts[index];
    copy.scene.first_field = cut;
    drafts.insert(drafts.begin() + static_cast<long>(index) + 1, copy);
  }

  Script script;
  const Scene& first = drafts[0].scene;
  const int width = override_width > 0 ? override_width : first.width;
  const int height = override_height > 0 ? override_height : first.height;
  const int field_count = override_fields > 0 ? override_fields : first.fields;

  // Reduced sizes keep the layout in proportion, velocities stay as given
  const double scale_x = static_cast<double>(width) / first.width;
  const double scale_y = static_cast<double>(height) / first.height;
  auto scale_rectangle = [&](Rectangle& r) {
    r.x *= scale_x;
    r.width *= scale_x;
    r.y *= scale_y;
    r.height *= scale_y;
  };

  for (size_t index = 0; index < drafts.size(); ++index) {
    Draft& draft = drafts[index];
    Scene scene = draft.scene;
    scene.width = width;
    scene.height = height;
    scene.fields = field_count;
    scene.first_parity = first.first_parity;
    scene.epoch = static_cast<int>(index);
    for (Layer& layer : draft.strips) {
      layer.strip_begin = 8 * std::round(layer.strip_begin * scale_x / 8);
      layer.strip_end = 8 * std::round(layer.strip_end * scale_x / 8);
    }
    for (Layer& layer : draft.objects) scale_rectangle(layer.object);
    for (Rectangle& r : scene.flat) scale_rectangle(r);

    if (scene.width < 8 || scene.width > me::kMaxWidth || scene.width % 8 != 0 || scene.height < 1 ||
        scene.height > me::kMaxHeight)
      throw std::runtime_error(path + ": size must be a multiple of 8 up to 1920 by up to 540 field lines");
    if (scene.fields < 1 || (scene.first_parity != 0 && scene.first_parity != 1) || scene.terms < 1)
      throw std::runtime_error(path + ": fields, first_parity or terms out of range");
    if (scene.layers[0].zoom <= 0) throw std::runtime_error(path + ": zoom must be positive");

    scene.layers.resize(1);
    for (const Layer& layer : draft.strips) scene.layers.push_back(layer);
    for (const Layer& layer : draft.objects) scene.layers.push_back(layer);
    for (size_t i = 0; i < scene.layers.size(); ++i) scene.layers[i].texture_index = static_cast<int>(i);
    scene.centre_x = scene.width / 2.0;
    scene.centre_y = scene.height;  // frame lines
    script.scenes.push_back(scene);
  }

  // FLASHES AND FADES
  // A fade holds its last level after its last field. A fade to black scales
  // the picture so that its mean falls by the step in every field.
  script.offset.assign(field_count, 0.0);
  script.gain.assign(field_count, 1.0);
  for (const Change& change : changes)
    for (int n = change.first; n < field_count; ++n) {
      if (change.kind == "flash" && n > change.last) break;
      const double steps = std::min(n, change.last) - change.first + 1;
      if (change.kind == "fade_black")
        script.gain[n] *= std::max(0.0, 1.0 - steps * change.step / scene_of(script, n).mean);
      else
        script.offset[n] += change.kind == "flash" ? change.step : steps * change.step;
    }
  return script;
}

// TEXTURES

Texture make_texture(const Scene& scene, uint64_t seed) {
  Random random(seed);
  Texture texture;
  for (int k = 0; k < scene.terms; ++k) {
    const double radius = scene.min_frequency * std::pow(scene.max_frequency / scene.min_frequency, random.uniform());
    const double angle = 0.5 * kPi * random.uniform();
    texture.frequency_x.push_back(radius * std::cos(angle));
    texture.frequency_y.push_back(radius * std::sin(angle));
    texture.phase_x.push_back(2 * kPi * random.uniform());
    texture.phase_y.push_back(2 * kPi * random.uniform());
  }
  texture.amplitude = 2.0 * scene.contrast / std::sqrt(static_cast<double>(scene.terms));
  return texture;
}

// MOTION
// Content at scene point (u, w) is at screen point centre + scale * (u - centre) + velocity * t

double layer_scale(const Layer& layer, double time) { return std::pow(layer.zoom, time); }

void to_scene(const Scene& scene, const Layer& layer, double x, double y, double time, double& u, double& w) {
  const double scale = layer_scale(layer, time);
  u = scene.centre_x + (x - layer.velocity_x * time - scene.centre_x) / scale;
  w = scene.centre_y + (y - layer.velocity_y * time - scene.centre_y) / scale;
}

void to_screen(const Scene& scene, const Layer& layer, double u, double w, double time, double& x, double& y) {
  const double scale = layer_scale(layer, time);
  x = scene.centre_x + scale * (u - scene.centre_x) + layer.velocity_x * time;
  y = scene.centre_y + scale * (w - scene.centre_y) + layer.velocity_y * time;
}

bool inside(const Rectangle& r, double u, double w) {
  return u >= r.x && u < r.x + r.width && w >= r.y && w < r.y + r.height;
}

// Topmost layer at a screen point, objects over strips over the background
int layer_at(const Scene& scene, double x, double y, double time) {
  for (int i = static_cast<int>(scene.layers.size()) - 1; i > 0; --i) {
    const Layer& layer = scene.layers[i];
    if (layer.kind == LayerKind::Object) {
      double u, w;
      to_scene(scene, layer, x, y, time, u, w);
      if (inside(layer.object, u, w)) return i;
    } else if (x >= layer.strip_begin && x < layer.strip_end) {
      return i;
    }
  }
  return 0;
}

// Texture weight of the background, zero inside a flat patch with an 8-pixel ramp
double texture_weight(const Scene& scene, double u, double w) {
  double weight = 1.0;
  for (const Rectangle& r : scene.flat) {
    const double depth = std::min(std::min(u - r.x, r.x + r.width - u), std::min(w - r.y, r.y + r.height - w));
    weight = std::min(weight, 1.0 - std::clamp(depth / 8.0, 0.0, 1.0));
  }
  return weight;
}

// RENDERING

void render_field(const Script& script, int n, std::vector<uint8_t>& out) {
  const Scene& scene = scene_of(script, n);
  const int width = scene.width;
  const int height = scene.height;
  const int parity = (scene.first_parity + n) & 1;
  const int terms = scene.terms;
  const double time = n;
  const uint64_t epoch = static_cast<uint64_t>(scene.epoch);

  std::vector<double> value(static_cast<size_t>(width) * height, 0.0);
  std::vector<int> owner(value.size());
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x)
      owner[static_cast<size_t>(y) * width + x] = layer_at(scene, x, 2 * y + parity, time);

  for (size_t index = 0; index < scene.layers.size(); ++index) {
    const Layer& layer = scene.layers[index];
    const Texture texture = make_texture(scene, scene.seed * 1000003ull + epoch * 7919ull + index * 104729ull);

    // Every layer is separable in x and y, so each term is a product of two table entries
    std::vector<double> column_table(static_cast<size_t>(width) * terms);
    std::vector<double> line_table(static_cast<size_t>(height) * terms);
    for (int x = 0; x < width; ++x) {
      double u, w;
      to_scene(scene, layer, x, 0, time, u, w);
      for (int k = 0; k < terms; ++k)
        column_table[static_cast<size_t>(x) * terms + k] =
            texture.amplitude * std::cos(2 * kPi * texture.frequency_x[k] * u + texture.phase_x[k]);
    }
    for (int y = 0; y < height; ++y) {
      double u, w;
      to_scene(scene, layer, 0, 2 * y + parity, time, u, w);
      for (int k = 0; k < terms; ++k)
        line_table[static_cast<size_t>(y) * terms + k] =
            std::cos(2 * kPi * texture.frequency_y[k] * w + texture.phase_y[k]);
    }

    for (int y = 0; y < height; ++y) {
      const double* line_terms = &line_table[static_cast<size_t>(y) * terms];
      for (int x = 0; x < width; ++x) {
        const size_t pixel = static_cast<size_t>(y) * width + x;
        if (owner[pixel] != static_cast<int>(index)) continue;
        const double* column_terms = &column_table[static_cast<size_t>(x) * terms];
        double sum = 0;
        for (int k = 0; k < terms; ++k) sum += column_terms[k] * line_terms[k];
        if (layer.kind == LayerKind::Background && !scene.flat.empty()) {
          double u, w;
          to_scene(scene, layer, x, 2 * y + parity, time, u, w);
          sum *= texture_weight(scene, u, w);
        }
        value[pixel] = sum;
      }
    }
  }

  Random random(scene.seed * 31ull + static_cast<uint64_t>(n) + 17ull);
  out.resize(value.size());
  for (size_t pixel = 0; pixel < value.size(); ++pixel) {
    double level = script.gain[n] * (scene.mean + value[pixel]) + script.offset[n];
    if (scene.noise > 0) level += scene.noise * random.gaussian();
    out[pixel] = static_cast<uint8_t>(std::clamp(std::lround(level), 0L, 255L));
  }
}

// TRUTH

struct Truth {
  double vx = 0;  // pixels
  double vy = 0;  // quarter frame lines
  int kind = kClassUndefined;
};

Truth block_truth(const Script& script, int n, int bx, int by, int search_lines) {
  Truth truth;
  if (n == 0) return truth;
  const Scene& scene = scene_of(script, n);

  const int parity = (scene.first_parity + n) & 1;
  const int last_line = std::min(8 * by + 7, scene.height - 1);
  const double time = n;
  const double frame_lines = 2.0 * scene.height;

  // Every pixel of the block must come from the same layer inside the picture of field n-1
  const int layer_index = layer_at(scene, 8 * bx, 2 * (8 * by) + parity, time);
  const Layer& layer = scene.layers[layer_index];
  for (int y = 8 * by; y <= last_line; ++y) {
    for (int x = 8 * bx; x < 8 * bx + 8; ++x) {
      const double frame_y = 2 * y + parity;
      if (layer_at(scene, x, frame_y, time) != layer_index) return truth;
      double u, w, x1, y1;
      to_scene(scene, layer, x, frame_y, time, u, w);
      to_screen(scene, layer, u, w, time - 1, x1, y1);
      if (x1 < 0 || x1 > scene.width - 1 || y1 < 0 || y1 > frame_lines - 1) return truth;
      if (layer_at(scene, x1, y1, time - 1) != layer_index) return truth;
    }
  }
  if (scene_of(script, n - 1).epoch != scene.epoch) return truth;

  // Motion of the block centre from field n-1 to field n
  const double centre_x = 8 * bx + 3.5;
  const double centre_y = (8 * by + last_line) + parity;
  double u, w, x1, y1;
  to_scene(scene, layer, centre_x, centre_y, time, u, w);
  to_screen(scene, layer, u, w, time - 1, x1, y1);
  truth.vx = centre_x - x1;
  truth.vy = 4.0 * (centre_y - y1);

  const int columns = scene.width / 8;
  const me::Vector reach = me::clamp_vector(static_cast<int>(std::lround(truth.vx)),
                                            static_cast<int>(std::lround(truth.vy)), bx, columns, search_lines);
  const bool in_range = std::fabs(reach.vx - truth.vx) <= 0.5 && std::fabs(reach.vy - truth.vy) <= 0.5;
  if (!in_range) {
    truth.kind = kClassOutOfRange;
  } else if (layer.kind == LayerKind::Background && texture_weight(scene, u, w) < 0.5) {
    truth.kind = kClassFlat;
  } else {
    truth.kind = kClassTextured;
  }
  return truth;
}

int usage() {
  std::fprintf(stderr,
               "usage: seqgen [--size WIDTH HEIGHT] [--fields N] [--search-lines V] PARAMETERS SEQUENCE TRUTH\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  int override_width = 0, override_height = 0, override_fields = 0;
  int search_lines = me::Config{}.search_lines;
  std::vector<std::string> positional;
  for (int i = 1; i < argc; ++i) {
    const std::string argument = argv[i];
    if (argument == "--size" && i + 2 < argc) {
      override_width = std::atoi(argv[++i]);
      override_height = std::atoi(argv[++i]);
    } else if (argument == "--fields" && i + 1 < argc) {
      override_fields = std::atoi(argv[++i]);
    } else if (argument == "--search-lines" && i + 1 < argc) {
      search_lines = std::atoi(argv[++i]);
    } else if (!argument.empty() && argument[0] == '-') {
      return usage();
    } else {
      positional.push_back(argument);
    }
  }
  if (positional.size() != 3 || search_lines < 1 || search_lines > 31) return usage();

  try {
    const Script script = read_parameters(positional[0], override_width, override_height, override_fields);
    const Scene& scene = script.scenes.front();

    me::Sequence sequence;
    sequence.width = scene.width;
    sequence.height = scene.height;
    sequence.fields = scene.fields;
    sequence.first_parity = scene.first_parity;
    sequence.luma.reserve(static_cast<size_t>(scene.width) * scene.height * scene.fields);

    std::ofstream truth_file(positional[2]);
    if (!truth_file) throw std::runtime_error(positional[2] + ": cannot open for writing");
    truth_file << "METRUTH " << scene.width << " " << scene.height << " " << scene.fields << " "
               << scene.first_parity << "\n";
    truth_file << "# generated by seqgen from " << positional[0] << ", clamp at V = " << search_lines << "\n";
    truth_file << "# field bx by vx vy class\n";

    std::vector<uint8_t> field;
    const int columns = scene.width / 8;
    const int rows = (scene.height + 7) / 8;
    char line[96];
    for (int n = 0; n < scene.fields; ++n) {
      render_field(script, n, field);
      sequence.luma.insert(sequence.luma.end(), field.begin(), field.end());
      for (int by = 0; by < rows; ++by)
        for (int bx = 0; bx < columns; ++bx) {
          const Truth truth = block_truth(script, n, bx, by, search_lines);
          std::snprintf(line, sizeof line, "%d %d %d %.4f %.4f %d\n", n, bx, by, truth.vx, truth.vy, truth.kind);
          truth_file << line;
        }
    }

    truth_file.close();
    if (!truth_file) throw std::runtime_error(positional[2] + ": write failed");
    me::write_sequence(positional[1], sequence);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "seqgen: %s\n", error.what());
    return 1;
  }
  return 0;
}
