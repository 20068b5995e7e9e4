#include "trace_check.h"

#include <algorithm>
#include <cstdio>

#include "me_protocol.h"

namespace tb {

namespace {

constexpr size_t kMaxMessages = 40;
constexpr uint32_t kHeaderReserved = 0x3C00FC00u;

std::string at(uint64_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "t=%.4f us", t / 1e6);
  return text;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

int signed_field(uint32_t value, int bits) {
  int shift = 32 - bits;
  return static_cast<int>(value << shift) >> shift;
}

bool data_zero(const TraceData& data, int from_bit) {
  for (int bit = from_bit; bit < 32 * kTraceDataWords; ++bit)
    if ((data[bit / 32] >> (bit % 32)) & 1)
      return false;
  return true;
}

bool matches(const TraceEntry& entry, const TraceArm& arm) {
  for (int w = 0; w < kTraceDataWords; ++w)
    if ((entry.data[w] ^ arm.value[w]) & arm.mask[w])
      return false;
  return true;
}

}  // namespace

uint32_t TraceEntry::field(int low, int high) const {
  uint32_t value = 0;
  for (int bit = high; bit >= low; --bit)
    value = (value << 1) | ((data[bit / 32] >> (bit % 32)) & 1);
  return value;
}

int TraceDump::trigger_index() const {
  for (const auto& entry : entries)
    if (entry.trigger())
      return entry.index;
  return -1;
}

std::string describe_entry(const TraceEntry& entry) {
  char text[160];
  std::snprintf(text, sizeof text, "entry %d (time %u, events 0x%04X, group %d%s%s)", entry.index, entry.time,
                entry.events(), entry.group(), entry.trigger() ? ", trigger" : "",
                entry.event_only() ? ", event only" : "");
  return text;
}

// DUMP FRAMING
void TraceAssembler::error(uint64_t t, const std::string& text) {
  if (messages.size() < kMaxMessages)
    messages.push_back(at(t) + " trace framing: " + text);
  else if (messages.size() == kMaxMessages)
    messages.push_back("further trace framing errors not listed");
}

size_t TraceAssembler::completed() const {
  size_t n = 0;
  for (const auto& dump : dumps)
    if (dump.complete)
      ++n;
  return n;
}

void TraceAssembler::packet(const DevicePacket& packet, size_t index) {
  if (packet.type != meproto::kTypeTrace)
    return;
  uint64_t t = packet.last_byte;
  if (!open_) {
    dumps.push_back(TraceDump());
    dumps.back().first_byte = packet.first_byte;
    open_ = true;
  }
  TraceDump& dump = dumps.back();
  dump.packets.push_back(index);
  dump.last_byte = t;

  size_t size = packet.words.size();
  uint32_t header = packet.words.empty() ? 0 : packet.words[0];
  int entry_index = header & 0x3FF;
  int entries = (header >> 16) & 0x3FF;
  bool last = (header >> 31) & 1;
  bool early = (header >> 30) & 1;
  if (header & kHeaderReserved)
    error(t, "header " + hex(header) + " has reserved bits set");

  if (size == 1) {
    if (!last)
      error(t, "one-word trace packet " + hex(header) + " without bit 31");
    if (early) {
      dump.ended_early = true;
      // a packet cut by a reset before the closing packet holds zero words from the cut on
      if (!dump.entries.empty())
        dump.cut = true;
    } else if (!dump.entries.empty()) {
      error(t, "one-word packet " + hex(header) + " inside a dump without bit 30 (ended early)");
    } else if (entry_index != 0 || entries != 0) {
      error(t, "empty dump packet " + hex(header) + " gives entry " + std::to_string(entry_index) + " of " +
                   std::to_string(entries));
    } else {
      dump.entries_announced = 0;
    }
    dump.complete = true;
    open_ = false;
    return;
  }
  if (size != 10) {
    error(t, "trace packet of " + std::to_string(size) + " words, expected 10 or 1");
    return;
  }
  if (early)
    error(t, "ten-word trace packet " + hex(header) + " with bit 30 (ended early)");
  if (dump.entries_announced < 0) {
    dump.entries_announced = entries;
    if (entry_index != 0)
      error(t, "dump starts at entry " + std::to_string(entry_index) + ", not 0");
  } else if (entries != dump.entries_announced) {
    error(t, "entries in the dump changed from " + std::to_string(dump.entries_announced) + " to " +
                 std::to_string(entries));
  }
  if (entries < 1 || entries > kTraceEntries)
    error(t, "dump of " + std::to_string(entries) + " entries");
  if (entry_index != static_cast<int>(dump.entries.size()))
    error(t, "entry " + std::to_string(entry_index) + " where entry " + std::to_string(dump.entries.size()) +
                 " was due");
  if (last != (entry_index == entries - 1))
    error(t, "entry " + std::to_string(entry_index) + " of " + std::to_string(entries) +
                 (last ? " has" : " lacks") + " bit 31 (last)");

  TraceEntry entry;
  entry.index = entry_index;
  entry.time = packet.words[1];
  entry.word1 = packet.words[2];
  for (int w = 0; w < kTraceDataWords; ++w)
    entry.data[w] = packet.words[3 + w];
  entry.arrival = t;
  dump.entries.push_back(entry);
  if (last) {
    dump.complete = true;
    open_ = false;
  }
}

void TraceAssembler::link_reset(uint64_t t, bool inside_packet) {
  if (!open_ && inside_packet) {
    dumps.push_back(TraceDump());
    dumps.back().first_byte = t;
    open_ = true;
  }
  if (open_)
    dumps.back().dropped = true;
  open_ = false;
}

// CONTENT CHECKS
std::vector<std::string> check_trace_dump(const TraceCheckInput& input) {
  std::vector<std::string> out;
  const TraceDump& dump = *input.dump;
  const TraceArm& arm = input.arm;
  auto fail = [&out](const TraceEntry* entry, const std::string& text) {
    if (out.size() < kMaxMessages)
      out.push_back((entry ? describe_entry(*entry) + ": " : std::string()) + text);
  };

  // the last entry before a closing packet may be a cut packet completed with zeros
  size_t usable = dump.entries.size();
  if (dump.cut && usable > 0)
    --usable;

  // ENTRY FORMAT
  int triggers = 0;
  for (size_t i = 0; i < usable; ++i) {
    const TraceEntry& e = dump.entries[i];
    if (e.group() != arm.group)
      fail(&e, "tap group " + std::to_string(e.group()) + ", armed for group " + std::to_string(arm.group));
    if (e.word1 & 0xFFC00000u)
      fail(&e, "word 1 bits 31:22 are " + hex(e.word1));
    if (e.events() & 0xE000u)
      fail(&e, "events bits 15:13 set");
    if (e.event_only() && !data_zero(e.data, 0))
      fail(&e, "event-only entry with data");
    if (e.event_only() && e.events() == 0)
      fail(&e, "event-only entry without an event");
    bool tapless = arm.group == 7 || arm.group >= 11;
    if (tapless && !e.event_only())
      fail(&e, "group " + std::to_string(arm.group) + " has no tap but the entry holds a sample");
    if (i > 0 && e.time <= dump.entries[i - 1].time)
      fail(&e, "time stamp " + std::to_string(e.time) + " not after " + std::to_string(dump.entries[i - 1].time));
    if (e.trigger())
      ++triggers;
  }
  if (triggers > 1)
    fail(nullptr, std::to_string(triggers) + " trigger entries in one dump");

  // TRIGGER CONDITION
  for (size_t i = 0; i < usable; ++i) {
    const TraceEntry& e = dump.entries[i];
    if (!e.trigger())
      continue;
    bool sample_hit = !e.event_only() && matches(e, arm);
    bool event_hit = (e.events() & arm.events) != 0;
    if (arm.mode == kMatch && !sample_hit)
      fail(&e, "trigger entry does not meet the match mask and value");
    if (arm.mode == kEvent && !event_hit)
      fail(&e, "trigger entry has none of the events in the mask " + hex(arm.events));
    if (arm.mode == kMatchOrEvent && !sample_hit && !event_hit)
      fail(&e, "trigger entry meets neither the match nor the event mask");
  }

  // CHANGES ONLY
  // An entry stored without a masked event must differ from the entry before it
  if (arm.changes)
    for (size_t i = 1; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only() || (e.events() & arm.events) != 0)
        continue;
      if (e.data == dump.entries[i - 1].data)
        fail(&e, "changes-only capture stored a sample equal to the entry before");
    }

  const int columns = input.raster.active / 8;
  const int rows = (input.raster.lines + 7) / 8;
  // The line window and the ring writer follow the field that the estimator
  // holds, which may be sized from the 1080i reset values
  const int window_columns = input.raster.held ? std::max(columns, me::kMaxWidth / 8) : columns;
  const int window_rows = input.raster.held ? std::max(rows, (me::kMaxHeight + 7) / 8) : rows;
  const bool ring_held = input.raster.held || input.raster.ring_held;
  const int ring_columns = ring_held ? std::max(columns, me::kMaxWidth / 8) : columns;
  const int ring_rows = ring_held ? std::max(rows, (me::kMaxHeight + 7) / 8) : rows;
  auto model_field = [&input](int seq, uint64_t before) -> const ModelField* {
    if (!input.model)
      return nullptr;
    const ModelField* found = nullptr;
    for (const auto& field : *input.model)
      if ((field.seq & 0xFF) == seq && field.start <= before)
        found = &field;
    return found;
  };

  // GROUP 0, SELECTION AND OUTPUT
  if (arm.group == 0) {
    const TraceEntry* previous = nullptr;
    bool watchdog = false;        // event 11 since the last field change: the rest of a field gives no samples
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.events() & 0x800u)
        watchdog = true;
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 176))
        fail(&e, "group 0 bits 223:176 not zero");
      int column = e.field(121, 128), row = e.field(129, 135), seq = e.field(136, 143);
      uint32_t word = e.field(144, 175);
      bool matched = e.field(115, 115), single = e.field(116, 116);
      int slot = e.field(112, 114), counter = e.field(117, 120);
      if (column >= columns || row >= rows) {
        fail(&e, "block row " + std::to_string(row) + " column " + std::to_string(column) + " outside the raster");
        continue;
      }
      if (previous) {
        int pc = previous->field(121, 128), pr = previous->field(129, 135), ps = previous->field(136, 143);
        int nc = pc + 1, nr = pr, ns = ps;
        if (nc == columns)
          nc = 0, ++nr;
        if (nr == rows)
          nr = 0, ns = (ps + 1) & 0xFF;
        bool given_up = watchdog && column == 0 && row == 0 && (seq == ((ps + 1) & 0xFF) || seq == ((ps + 2) & 0xFF));
        if (seq != ps)
          watchdog = false;
        if ((column != nc || row != nr || seq != ns) && seq != 0 && !given_up)
          fail(&e, "block " + std::to_string(seq) + "/" + std::to_string(row) + "/" + std::to_string(column) +
                       " follows " + std::to_string(ps) + "/" + std::to_string(pr) + "/" + std::to_string(pc) +
                       " (sequence/row/column), a block sample is missing");
      }
      previous = &e;
      if ((word >> 31) != static_cast<uint32_t>(matched))
        fail(&e, "matched flag " + std::to_string(matched) + " but vector word " + hex(word));
      const ModelField* model = model_field(seq, dump.first_byte);
      if (!input.model)
        continue;
      if (!model) {
        fail(&e, "no field with sequence " + std::to_string(seq) + " was estimated by the model");
        continue;
      }
      if (model->columns != columns || model->rows != rows)
        continue;
      const me::BlockTrace& block = model->blocks[static_cast<size_t>(row) * columns + column];
      std::string where = "sequence " + std::to_string(seq) + " row " + std::to_string(row) + " column " +
                          std::to_string(column) + ": ";
      uint32_t expected_word = model->words[static_cast<size_t>(row) * columns + column];
      if (word != expected_word)
        fail(&e, where + "vector word " + hex(word) + ", the model sent " + hex(expected_word));
      if (matched != block.valid)
        fail(&e, where + "matched flag " + std::to_string(matched) + ", model " + std::to_string(block.valid));
      if (counter != (block.counter & 0xF))
        fail(&e, where + "update counter " + std::to_string(counter) + ", model " + std::to_string(block.counter & 0xF));
      if (!block.valid)
        continue;
      if (single != block.single)
        fail(&e, where + "single flag " + std::to_string(single) + ", model " + std::to_string(block.single));
      if (slot != block.slot)
        fail(&e, where + "winning slot " + std::to_string(slot) + ", model " + std::to_string(block.slot));
      for (int s = 0; s < me::kSlots; ++s) {
        int cost = e.field(14 * s, 14 * s + 13);
        if (cost != std::min(block.cost[s], me::kCostMax))
          fail(&e, where + "cost of slot " + std::to_string(s) + " is " + std::to_string(cost) + ", model " +
                       std::to_string(block.cost[s]));
      }
    }
  }

  // GROUP 1, CANDIDATE GENERATOR
  if (arm.group == 1) {
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 149))
        fail(&e, "group 1 bits 223:149 not zero");
      int column = e.field(120, 127), row = e.field(128, 134), seq = e.field(135, 142);
      int counter = e.field(143, 146);
      bool reference1 = e.field(147, 147), reference2 = e.field(148, 148);
      if (column >= columns || row >= rows) {
        fail(&e, "block row " + std::to_string(row) + " column " + std::to_string(column) + " outside the raster");
        continue;
      }
      const ModelField* model = model_field(seq, dump.first_byte);
      if (!input.model)
        continue;
      if (!model) {
        fail(&e, "no field with sequence " + std::to_string(seq) + " was estimated by the model");
        continue;
      }
      if (model->columns != columns || model->rows != rows)
        continue;
      std::string where = "sequence " + std::to_string(seq) + " row " + std::to_string(row) + " column " +
                          std::to_string(column) + ": ";
      const me::BlockTrace& block = model->blocks[static_cast<size_t>(row) * columns + column];
      if (counter != (block.counter & 0xF))
        fail(&e, where + "update counter " + std::to_string(counter) + ", model " + std::to_string(block.counter & 0xF));
      if (reference1 != model->reference1 || reference2 != model->reference2)
        fail(&e, where + "reference flags n-1 " + std::to_string(reference1) + " n-2 " + std::to_string(reference2) +
                     ", model " + std::to_string(model->reference1) + " " + std::to_string(model->reference2));
      if (!block.valid)
        continue;
      for (int s = 0; s < me::kSlots; ++s) {
        int vx = signed_field(e.field(15 * s, 15 * s + 7), 8);
        int vy = signed_field(e.field(15 * s + 8, 15 * s + 14), 7);
        if (vx != block.candidate[s].vx || vy != block.candidate[s].vy)
          fail(&e, where + "candidate of slot " + std::to_string(s) + " is (" + std::to_string(vx) + ", " +
                       std::to_string(vy) + "), model (" + std::to_string(block.candidate[s].vx) + ", " +
                       std::to_string(block.candidate[s].vy) + ")");
      }
    }
  }

  // GROUP 8, CAPTURE
  if (arm.group == 8) {
    const TraceRaster& r = input.raster;
    int longest = std::max(r.field_lines[0], r.field_lines[1]);
    int low_count = -1, high_count = -1;
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 72))
        fail(&e, "group 8 bits 223:72 not zero");
      int line = e.field(0, 10), active_line = e.field(11, 20), samples = e.field(21, 32);
      int f = e.field(33, 33), v = e.field(34, 34), capturing = e.field(35, 35), inside = e.field(36, 36);
      int no_start = e.field(38, 38), generation = e.field(40, 43), violations = e.field(56, 71);
      std::string where = "line " + std::to_string(line) + " F " + std::to_string(f) + " V " + std::to_string(v) +
                          " sample " + std::to_string(samples) + ": ";
      if (line > longest + 1)
        fail(&e, where + "line beyond the " + std::to_string(longest) + " lines of the longest field");
      if (capturing && active_line >= r.lines)
        fail(&e, where + "capturing active line " + std::to_string(active_line) + " beyond the " +
                     std::to_string(r.lines) + " active lines");
      // an EAV with bad protection bits is not taken, so one line may run into the next
      if (samples != 4095 && samples > 2 * r.samples + 64)
        fail(&e, where + "samples since EAV beyond two lines of " + std::to_string(r.samples));
      if (inside && !no_start) {
        int first = r.field_blank[f], end = r.field_blank[f] + r.lines;
        bool in_active = line >= first && line < end;
        if (capturing && (v || !in_active || active_line != line - first))
          fail(&e, where + "capturing active line " + std::to_string(active_line) + ", the raster has lines " +
                       std::to_string(first) + " to " + std::to_string(end - 1) + " active");
        if (samples >= 16 && samples <= r.samples - 16 && v == in_active)
          fail(&e, where + "V disagrees with the raster, whose active lines are " + std::to_string(first) + " to " +
                       std::to_string(end - 1));
        if (r.generation >= 0 && generation != r.generation)
          fail(&e, where + "settings generation " + std::to_string(generation) + ", the host applied " +
                       std::to_string(r.generation));
      }
      if (high_count >= 0 && violations < high_count)
        fail(&e, "raster violation count fell from " + std::to_string(high_count) + " to " + std::to_string(violations));
      if (low_count < 0)
        low_count = violations;
      high_count = std::max(high_count, violations);
    }
    int trigger = dump.trigger_index();
    if (trigger > 0 && (dump.entries[trigger].events() & 0x4) && high_count <= low_count)
      fail(nullptr, "a raster violation triggered the dump but the violation count stayed at " +
                        std::to_string(low_count));
  }

  // GROUPS 2 TO 5, ENGINES
  if (arm.group >= 2 && arm.group <= 5) {
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 118))
        fail(&e, "engine group bits 223:118 not zero");
      int slot = e.field(86, 88), vx = signed_field(e.field(89, 96), 8), vy = signed_field(e.field(97, 103), 7);
      int penalty = e.field(110, 117);
      if (vx < -64 || vx > 63 || vy < -4 * input.search_lines || vy > 4 * input.search_lines)
        fail(&e, "candidate vector (" + std::to_string(vx) + ", " + std::to_string(vy) + ") outside the search range");
      if (input.penalties && penalty != (*input.penalties)[slot])
        fail(&e, "penalty " + std::to_string(penalty) + " for slot " + std::to_string(slot) + ", the host loaded " +
                     std::to_string((*input.penalties)[slot]));
      if (input.coefficients_committed && e.field(109, 109))
        fail(&e, "no coefficient table committed, though the host committed one");
    }
  }

  // GROUP 6, LINE WINDOW, FETCH AND FIELD CONTROL
  if (arm.group == 6) {
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 182))
        fail(&e, "group 6 bits 223:182 not zero");
      // The refill ends at line 8R + V, which the counters give as 8R + V + 17 (offset 16,
      // one past the line), and lowest needed cannot pass the line after it.
      int limit = 8 * window_rows + input.search_lines + 17;
      for (int slot = 0; slot < 3; ++slot)
        if (static_cast<int>(e.field(11 * slot, 11 * slot + 10)) > limit)
          fail(&e, "slot " + std::to_string(slot) + " has " + std::to_string(e.field(11 * slot, 11 * slot + 10)) +
                       " lines written, beyond the last edge copy (" + std::to_string(limit) + ")");
      if (static_cast<int>(e.field(33, 43)) > limit || static_cast<int>(e.field(44, 54)) > limit)
        fail(&e, "lowest needed line beyond the last edge copy (" + std::to_string(limit) + ")");
      if (static_cast<int>(e.field(156, 163)) > window_columns || static_cast<int>(e.field(164, 170)) > window_rows)
        fail(&e, "next issue at block row " + std::to_string(e.field(164, 170)) + " column " +
                     std::to_string(e.field(156, 163)) + ", outside the raster");
    }
  }

  // GROUP 9, FIELD MEMORY
  if (arm.group == 9) {
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 156))
        fail(&e, "group 9 bits 223:156 not zero");
      uint32_t granted = e.field(5, 9);
      if (granted & (granted - 1))
        fail(&e, "burst granted to more than one client (" + hex(granted) + ")");
      if (e.field(10, 13) > 9 || e.field(62, 64) > 4 || e.field(118, 120) > 5)
        fail(&e, "state out of range: controller " + std::to_string(e.field(10, 13)) + ", field writer " +
                     std::to_string(e.field(62, 64)) + ", ring writer " + std::to_string(e.field(118, 120)) +
                     ", ring reader " + std::to_string(e.field(121, 123)));
      if (static_cast<int>(e.field(90, 99)) > input.raster.lines || static_cast<int>(e.field(69, 78)) > input.raster.lines)
        fail(&e, "field writer at line " + std::to_string(e.field(69, 78)) + " with " + std::to_string(e.field(90, 99)) +
                     " committed, the field has " + std::to_string(input.raster.lines));
      if (static_cast<int>(e.field(80, 89)) > input.raster.active / 4)
        fail(&e, std::to_string(e.field(80, 89)) + " words in the line buffer, a line has " +
                     std::to_string(input.raster.active / 4));
      // one past the verdict packet once a field's packets are all placed
      if (static_cast<int>(e.field(128, 134)) > ring_rows + 1 || static_cast<int>(e.field(139, 145)) > ring_rows + 1)
        fail(&e, "ring packet position " + std::to_string(e.field(128, 134)) + " or " + std::to_string(e.field(139, 145)) +
                     " more than one past the verdict packet " + std::to_string(ring_rows));
      if (static_cast<int>(e.field(146, 155)) > ring_columns + 1)
        fail(&e, std::to_string(e.field(146, 155)) + " words in the ring writer's buffer, a packet has " +
                     std::to_string(ring_columns + 1));
    }
  }

  // GROUP 10, HOST BRIDGE
  if (arm.group == 10) {
    for (size_t i = 0; i < usable; ++i) {
      const TraceEntry& e = dump.entries[i];
      if (e.event_only())
        continue;
      if (!data_zero(e.data, 78))
        fail(&e, "group 10 bits 223:78 not zero");
      uint32_t requests = e.field(0, 15), responses = e.field(16, 31), address = e.field(32, 47);
      int opcode = e.field(48, 55), left = e.field(56, 71), kind = e.field(72, 74);
      if (kind > 3)
        fail(&e, "packet kind " + std::to_string(kind));
      if (left > 241)
        fail(&e, std::to_string(left) + " words left in a packet, more than the longest vector packet");
      const HostHistory* host = input.host;
      if (!host || !host->valid)
        continue;
      // The entry was sampled within its time stamp of the arm, plus the crossing
      double stamp = e.time / input.core_hz * 1e12;
      uint64_t earliest = host->arm_low + static_cast<uint64_t>(stamp) - 1000000;
      uint64_t latest = host->arm_high + static_cast<uint64_t>(stamp) + 1000000;
      auto count_before = [](const std::vector<uint64_t>& times, uint64_t t) {
        return static_cast<uint32_t>(std::upper_bound(times.begin(), times.end(), t) - times.begin());
      };
      uint32_t taken_low = count_before(host->taken, earliest), taken_high = count_before(host->taken, latest);
      if (requests < (taken_low & 0xFFFF) || requests > (taken_high & 0xFFFF))
        fail(&e, "requests taken " + std::to_string(requests) + ", the host had sent " + std::to_string(taken_low) +
                     " to " + std::to_string(taken_high) + " in the entry's time window");
      uint32_t answered_low = count_before(host->responses, earliest);
      uint32_t answered_high = count_before(host->responses, latest + 2000000);
      if (responses < (answered_low & 0xFFFF) || responses > (answered_high & 0xFFFF))
        fail(&e, "responses sent " + std::to_string(responses) + ", the host received " +
                     std::to_string(answered_low) + " to " + std::to_string(answered_high) + " in the entry's time window");
      if (requests >= 1 && requests <= host->address.size()) {
        if (address != host->address[requests - 1] || opcode != host->opcode[requests - 1])
          fail(&e, "last request " + hex(address) + " opcode " + std::to_string(opcode) + ", request " +
                       std::to_string(requests) + " of the host was " + hex(host->address[requests - 1]) + " opcode " +
                       std::to_string(host->opcode[requests - 1]));
      }
    }
  }
  return out;
}

}  // namespace tb
