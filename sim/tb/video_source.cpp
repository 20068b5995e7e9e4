#include "video_source.h"

namespace tb {

Raster raster_1080i() {
  Raster raster;
  raster.name = "1080i60";
  return raster;
}

Raster raster_1080p30() {
  Raster raster;
  raster.name = "1080p30";
  raster.lines = 1080;
  raster.progressive = true;
  raster.field_lines[0] = 1125;
  raster.field_blank[0] = 41;
  raster.field_lines[1] = 0;
  raster.field_blank[1] = 0;
  return raster;
}

Raster raster_1080i50() {
  Raster raster;
  raster.name = "1080i50";
  raster.samples = 2640;
  return raster;
}

bool VideoSource::line_vertical_blank(const Raster& raster, int parity, int line) const {
  int field = raster.progressive ? 0 : parity;
  return line < raster.field_blank[field] || line >= raster.field_blank[field] + raster.lines;
}

int VideoSource::reference_active_line(int parity, int line) const {
  int active = line - reference_.field_blank[parity];
  return active >= 0 && active < reference_.lines ? active : -1;
}

uint16_t VideoSource::trs_word(bool eav) const {
  int f = parity_, v = line_vblank_ ? 1 : 0, h = eav ? 1 : 0;
  int p3 = v ^ h, p2 = f ^ h, p1 = f ^ v, p0 = f ^ v ^ h;
  if (eav && bad_protection_)
    p0 ^= 1;
  return static_cast<uint16_t>(0x200 | f << 8 | v << 7 | h << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2);
}

void VideoSource::deviate(int line, const std::string& reason) {
  if (fields.empty() || fields.back().ended || fields.back().deviation >= 0)
    return;
  fields.back().deviation = line;
  fields.back().deviation_reason = reason;
}

void VideoSource::end_field(uint64_t t, bool cut) {
  if (fields.empty() || fields.back().ended)
    return;
  SourceField& field = fields.back();
  if (cut) {
    deviate(line_, "cut at line " + std::to_string(line_) + " after " + std::to_string(sample_) + " samples");
    field.cut_line = line_;
    field.cut_sample = sample_;
  } else if (field.lines < reference_.field_lines[field.parity])
    deviate(field.lines, "field ended after " + std::to_string(field.lines) + " lines");
  field.end = t;
  field.ended = true;
  field.cut = cut;
}

void VideoSource::set_position(int parity, int line, uint64_t t) {
  end_field(t, true);
  parity_ = raster_.progressive ? 0 : parity;
  frame_line_ = line;
  line_started_ = false;
  sample_ = 0;
}

void VideoSource::clock_stopped(uint64_t t) { end_field(t, true); }

// LINE START
void VideoSource::start_line(uint64_t t) {
  int old_parity = parity_;
  bool field_edge = false;

  if (line_started_) {
    ++frame_line_;
    ++line_;
    int length = raster_.progressive ? raster_.field_lines[0] : raster_.field_lines[parity_];
    if (frame_line_ >= length) {
      frame_line_ = 0;
      if (!raster_.progressive)
        parity_ ^= 1;
      for (auto& fault : faults_) {
        if (!fault.done && fault.kind == SourceFault::kRaster && fault.line < 0 && field_index_ + 1 >= fault.field) {
          fault.done = true;
          raster_ = fault.raster;
          if (raster_.progressive)
            parity_ = 0;
        }
      }
    }
  } else {
    line_started_ = true;
    line_ = 0;
  }

  // faults keyed to this line of the emitted field
  for (auto& fault : faults_) {
    if (fault.done || fault.field != field_index_ || fault.line != line_ || fault.line < 0)
      continue;
    if (fault.kind == SourceFault::kFieldEnd) {
      fault.done = true;
      parity_ ^= 1;
      frame_line_ = 0;
    } else if (fault.kind == SourceFault::kRaster) {
      fault.done = true;
      if (fault.raster.progressive && !raster_.progressive) {
        frame_line_ = parity_ == 0 ? frame_line_ : raster_.field_lines[0] + frame_line_;
        parity_ = 0;
      } else if (!fault.raster.progressive && raster_.progressive) {
        parity_ = frame_line_ < fault.raster.field_lines[0] ? 0 : 1;
        if (parity_ == 1)
          frame_line_ -= fault.raster.field_lines[0];
      }
      raster_ = fault.raster;
      int length = raster_.progressive ? raster_.field_lines[0] : raster_.field_lines[parity_];
      if (frame_line_ >= length)
        frame_line_ = 0;
    }
  }
  field_edge = parity_ != old_parity;

  if (field_edge) {
    end_field(t, false);
    ++field_index_;
    line_ = 0;
    SourceField field;
    field.index = field_index_;
    field.parity = parity_;
    field.start = t;
    fields.push_back(field);
  }

  line_samples_ = raster_.samples;
  line_active_ = raster_.active;
  line_vblank_ = line_vertical_blank(raster_, parity_, frame_line_);
  bad_protection_ = false;
  for (auto& fault : faults_) {
    if (fault.done || fault.field != field_index_ || fault.line != line_)
      continue;
    if (fault.kind == SourceFault::kProtection) {
      fault.done = true;
      bad_protection_ = true;
    } else if (fault.kind == SourceFault::kLineLength) {
      fault.done = true;
      line_samples_ += fault.delta;
      line_active_ += fault.delta;
    }
  }

  // compare with the raster the design was told to expect
  if (!fields.empty() && !fields.back().ended) {
    SourceField& field = fields.back();
    line_log.push_back(LineStart{t, field_index_, line_});
    field.lines = line_ + 1;
    int parity = field.parity;
    if (line_ >= reference_.field_lines[parity])
      deviate(line_, "field longer than " + std::to_string(reference_.field_lines[parity]) + " lines");
    else if (line_samples_ != reference_.samples)
      deviate(line_, "line of " + std::to_string(line_samples_) + " samples");
    else if (line_active_ != reference_.active)
      deviate(line_, "line of " + std::to_string(line_active_) + " active samples");
    else if (line_vblank_ != line_vertical_blank(reference_, parity, line_))
      deviate(line_, "V bit differs");
    else if (bad_protection_)
      // The bad EAV ends the line before, which capture never takes as good
      deviate(line_ > 0 ? line_ - 1 : 0, "bad protection bits in the EAV");
  }
  sample_ = 0;
}

// SAMPLES
void VideoSource::step(uint64_t t, uint16_t& y, uint16_t& c) {
  if (!line_started_ || sample_ >= line_samples_)
    start_line(t);
  ++samples_sent_;
  int s = sample_++;
  int sav = line_samples_ - line_active_ - 4;
  if (s < 4 || (s >= sav && s < sav + 4)) {
    int k = s < 4 ? s : s - sav;
    uint16_t word = k == 0 ? 0x3FF : (k == 3 ? trs_word(s < 4) : 0x000);
    y = word;
    c = word;
    return;
  }
  if (s < sav || line_vblank_) {
    y = 0x040;
    c = 0x200;
    return;
  }
  noise_ = noise_ * 1103515245u + 12345u;
  int x = s - sav - 4;
  // A line that the reference raster also calls active carries the pattern line
  // that the design will file it under, even after a change of raster in mid-field.
  int field = raster_.progressive ? 0 : parity_;
  int active_line = reference_active_line(parity_, line_);
  if (active_line < 0)
    active_line = frame_line_ - raster_.field_blank[field];
  uint8_t luma = pattern_->luma(field_index_ < 0 ? 0 : field_index_, parity_, active_line, x);
  y = static_cast<uint16_t>(luma << 2 | ((noise_ >> 16) & 3));
  c = static_cast<uint16_t>(0x100 + ((noise_ >> 20) & 0x1FF));
}

}  // namespace tb
