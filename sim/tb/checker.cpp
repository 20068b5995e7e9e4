#include "checker.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "me_protocol.h"

namespace tb {

namespace {

constexpr size_t kMaxMessages = 30;
constexpr size_t kSearchWindow = 8192;

struct Variant {
  bool present = true;
  bool cuts_previous = false;     // absent, and the field end word of the field before was lost too
  bool committed = true;
  bool clears = false;
  int bad_line = -1;
  bool raster_valid = true;
  int abandoned_row = -1;
  bool reset_values = false;
};

struct Expected {
  std::vector<uint32_t> words;
  int plan = 0;
  int row = 0;
  bool drop_ok = false;
  bool invalid_ok = false;
  bool cut_ok = false;
  bool gone = false;
  bool tail = false;
  std::string rule;
};

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08X", value);
  return text;
}

std::string at(uint64_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "t=%.4f us", t / 1e6);
  return text;
}

uint32_t identity(uint32_t header) { return header & 0xFF7F0000u; }

std::vector<Variant> variants_of(const FieldPlan& plan) {
  std::vector<Variant> out;
  std::vector<bool> commits = plan.commit_flexible ? std::vector<bool>{true, false}
                                                   : std::vector<bool>{plan.field.committed};
  std::vector<std::pair<int, bool>> lines;
  if (plan.unreported != 2) {
    lines.push_back({plan.field.first_bad_line, plan.field.raster_valid});
    for (int line : plan.bad_lines)
      if (line != plan.field.first_bad_line)
        lines.push_back({line, plan.field.raster_valid});
  }
  std::vector<std::pair<int, bool>> unreported = {{-1, !plan.orphan_broken}};
  if (plan.orphan_open && !plan.orphan_broken)
    unreported.push_back({-1, false});
  for (const auto& line : unreported)
    if (plan.unreported != 0 && std::find(lines.begin(), lines.end(), line) == lines.end())
      lines.push_back(line);
  std::vector<bool> clears = plan.clears_flexible ? std::vector<bool>{true, false}
                                                  : std::vector<bool>{plan.field.clears_before};
  // The watchdog stops a field at a block row boundary, or after its last row
  std::vector<int> abandoned = {-1};
  if (plan.watchdog_ok)
    for (int row = 0; row <= (plan.field.height + 7) / 8; ++row)
      abandoned.push_back(row);
  if (plan.given_up_row >= 0)
    abandoned.assign(1, plan.given_up_row);
  for (bool clear : clears)
    for (bool commit : commits)
      for (const auto& line : lines)
        for (int row : abandoned) {
          Variant variant;
          variant.committed = commit;
          variant.clears = clear;
          variant.bad_line = line.first;
          variant.raster_valid = line.second;
          variant.abandoned_row = row;
          out.push_back(variant);
        }
  // The field on the reset values is broken at its first line, so only its
  // presence and size matter
  if (plan.reset_values == 2) {
    out.resize(1);
    out[0] = Variant();
  }
  if (plan.reset_values != 0) {
    Variant big;
    big.reset_values = true;
    big.raster_valid = false;
    big.bad_line = 0;
    out.push_back(big);
    if (plan.reset_values == 2)
      out.erase(out.begin());
  }
  if (plan.absent)
    out.clear();
  if (plan.absent || plan.may_be_absent) {
    Variant absent;
    absent.present = false;
    absent.clears = plan.field.clears_before;
    out.push_back(absent);
    if (plan.start_may_vanish) {
      absent.cuts_previous = true;
      out.push_back(absent);
    }
  }
  return out;
}

std::vector<Expected> expected_packets(const std::vector<FieldPlan>& plans, const std::vector<Variant>& choice,
                                       std::vector<int>& first_packet, std::vector<ModelField>* records = nullptr) {
  std::vector<Expected> out;
  first_packet.assign(plans.size(), -1);
  if (plans.empty())
    return out;
  me::Estimator estimator(plans.front().config);
  bool pending_reset = false, pending_video = false, pending_clears = false, pending_freeze = false;
  for (size_t i = 0; i < plans.size(); ++i) {
    const FieldPlan& plan = plans[i];
    pending_reset |= plan.core_reset_before;
    pending_video |= plan.field.after_video_reset;
    pending_clears |= choice[i].clears;
    pending_freeze |= plan.after_freeze;
    // A field that capture saw but the core dropped still counts as the field
    // captured before the next one, so the next one skips the parity test
    if (!choice[i].present) {
      pending_video |= plan.start_may_drop;
      continue;
    }
    if (pending_reset)
      estimator.core_reset();
    me::Field field = plan.field;
    field.committed = choice[i].committed;
    field.first_bad_line = choice[i].bad_line;
    field.raster_valid = choice[i].raster_valid;
    field.abandoned_row = choice[i].abandoned_row;
    if (choice[i].reset_values) {
      field.width = me::kMaxWidth;
      field.height = me::kMaxHeight;
      field.generation = 0;
      field.luma.assign(static_cast<size_t>(field.width) * field.height, 0);
    }
    field.after_video_reset = pending_video;
    field.clears_before = pending_clears;
    field.after_freeze = pending_freeze;
    // A field writer that never got the field end word ends the field itself
    // as broken at its next line, which lies after the last active line
    if (i + 1 < plans.size() && !choice[i + 1].present && choice[i + 1].cuts_previous)
      field.raster_valid = false;
    pending_reset = pending_video = pending_clears = pending_freeze = false;
    estimator.set_config(plan.config);
    if (plan.held) {
      estimator.store_field(field);
      continue;
    }
    std::vector<me::Packet> packets = estimator.push_field(field);
    first_packet[i] = static_cast<int>(out.size());
    if (records) {
      ModelField record;
      record.plan = static_cast<int>(i);
      record.seq = packets.empty() || packets[0].words.empty() ? 0 : packets[0].words[0] >> 24;
      record.columns = field.width / 8;
      record.rows = (field.height + 7) / 8;
      record.reference1 = estimator.reference1_valid();
      record.reference2 = estimator.reference2_valid();
      record.blocks = estimator.trace();
      for (size_t k = 0; k + 1 < packets.size(); ++k)
        record.words.insert(record.words.end(), packets[k].words.begin() + 1, packets[k].words.end());
      record.start = plan.start;
      records->push_back(std::move(record));
    }
    for (const auto& packet : packets) {
      Expected expected;
      expected.words = packet.words;
      expected.plan = static_cast<int>(i);
      expected.row = (packet.words.empty() ? 0 : (packet.words[0] >> 16) & 0x7F);
      expected.drop_ok = plan.drop_ok;
      expected.invalid_ok = plan.invalid_ok;
      expected.cut_ok = plan.drop_ok;
      expected.tail = plan.tail;
      int p = expected.row == 127 ? static_cast<int>(plan.rows.size()) - 1 : expected.row;
      if (p >= 0 && p < static_cast<int>(plan.rows.size())) {
        const FieldPlan::RowRule& rule = plan.rows[p];
        expected.drop_ok |= rule.drop_ok;
        expected.invalid_ok |= rule.invalid_ok;
        expected.cut_ok |= rule.cut_ok;
        expected.gone = rule.gone;
        expected.rule = rule.rule;
      }
      out.push_back(expected);
    }
  }
  return out;
}

enum class Outcome { kExact, kInvalid, kCut, kMismatch };

bool all_zero(const std::vector<uint32_t>& words, size_t from) {
  for (size_t i = from; i < words.size(); ++i)
    if (words[i] != 0)
      return false;
  return true;
}

// The all-invalid form of an expected row, as the model writes it after an
// SDRAM reset: nothing matched, BROKEN and NOREF kept, LOST masked. A verdict
// written invalid keeps its previous, base and settings words, with the cut
// word zero. Its previous and base words are zero instead when the field before
// was written invalid too, which this packet-by-packet freedom does not carry
// from one field to the next.
bool invalid_form(const Expected& expected, const std::vector<uint32_t>& words) {
  me::Packet row;
  row.words = expected.words;
  uint32_t want = me::unmatched_row(row).words[0];
  if ((want & 0xFFFFFF00u) != (words[0] & 0xFFFFFF00u))
    return false;
  if (expected.row == 127 && words.size() > 2 && words.size() == expected.words.size()) {
    if (words[1] != 0 || words.back() != expected.words.back())
      return false;
    for (size_t i = 2; i + 1 < words.size(); ++i)
      if (words[i] != expected.words[i] && words[i] != 0)
        return false;
    return true;
  }
  return all_zero(words, 1);
}

Outcome compare(const Expected& expected, const std::vector<uint32_t>& words, uint32_t header_mask, bool cut_ok,
                std::string& detail) {
  if (words.size() != expected.words.size()) {
    detail = "packet of " + std::to_string(words.size()) + " words, expected " +
             std::to_string(expected.words.size());
    return Outcome::kMismatch;
  }
  size_t first_difference = words.size();
  for (size_t i = 0; i < words.size(); ++i) {
    uint32_t mask = i == 0 ? header_mask : 0xFFFFFFFFu;
    if ((words[i] & mask) != (expected.words[i] & mask)) {
      first_difference = i;
      break;
    }
  }
  if (first_difference == words.size())
    return Outcome::kExact;
  if (expected.invalid_ok && invalid_form(expected, words))
    return Outcome::kInvalid;
  if (cut_ok && all_zero(words, first_difference))
    return Outcome::kCut;
  size_t i = first_difference;
  detail = "word " + std::to_string(i) + (i == 0 ? " (header)" : " (block " + std::to_string(i - 1) + ")") +
           " got " + hex(words[i]) + " expected " + hex(expected.words[i]);
  if (i == 0)
    detail += " [got " + describe_header(words[0]) + "; expected " + describe_header(expected.words[0]) + "]";
  return Outcome::kMismatch;
}

CheckResult align(const std::vector<FieldPlan>& plans, const std::vector<Expected>& expected,
                  const std::vector<DevicePacket>& received, const CheckOptions& options) {
  CheckResult result;
  auto note = [&result](const std::string& text) {
    ++result.errors;
    if (result.messages.size() < kMaxMessages)
      result.messages.push_back(text);
  };
  auto where = [&plans](const Expected& e) {
    const FieldPlan& plan = plans[e.plan];
    return "source field " + std::to_string(plan.source_index) + " (started " + at(plan.start) + ", parity " +
           std::to_string(plan.field.parity) + ") row " + std::to_string(e.row);
  };
  uint32_t header_mask = 0xFFFFFF00u;
  result.packets_expected = static_cast<int>(expected.size());

  // RING RESETS
  constexpr uint64_t kRingMargin = 2 * kUs;
  std::vector<RingReset> resets = options.ring_resets;
  resets.insert(resets.end(), options.readout_resets.begin(), options.readout_resets.end());
  auto in_flight = [&resets](const DevicePacket& packet) {
    for (const auto& r : resets)
      if (packet.first_byte <= r.end + kRingMargin && packet.last_byte + kRingMargin >= r.begin)
        return true;
    return false;
  };
  auto lost_in_ring = [&resets, &plans, &expected](size_t k, uint64_t read_before, uint64_t read_after) {
    for (const auto& r : resets)
      if (read_before <= r.end + kRingMargin && r.begin <= read_after && plans[expected[k].plan].start <= r.end)
        return true;
    return false;
  };
  auto excuse = [](const Expected& e) { return e.rule.empty() ? std::string() : " (open by " + e.rule + ")"; };

  size_t e = 0;
  int index = -1;
  uint64_t previous_end = 0;
  for (const auto& packet : received) {
    ++index;
    if (packet.type != meproto::kTypeVector)
      continue;
    ++result.packets_received;
    const auto& words = packet.words;
    std::string received_at = "received packet " + std::to_string(index) + " at " + at(packet.first_byte);
    uint64_t read_before = previous_end;
    previous_end = packet.last_byte;

    if (all_zero(words, 0)) {
      if (e < expected.size() && (expected[e].cut_ok || in_flight(packet)) &&
          expected[e].words.size() == words.size()) {
        ++result.packets_cut;
        ++e;
        continue;
      }
      note(received_at + ": all-zero packet of " + std::to_string(words.size()) + " words where " +
           (e < expected.size() ? where(expected[e]) : std::string("no packet")) + " was due");
      continue;
    }

    uint32_t id = identity(words[0]);
    size_t j = e;
    while (j < expected.size() && j < e + kSearchWindow && identity(expected[j].words[0]) != id)
      ++j;
    // After several core resets a field that may or must be missing can share
    // SEQ and ROW with a later one, so the later field takes a packet that
    // differs from the earlier one but fits its own
    if (j < expected.size() && j < e + kSearchWindow && (expected[j].gone || expected[j].drop_ok)) {
      std::string ignored;
      // a row that must be missing never takes a packet that a later field can take
      if (expected[j].gone ||
          compare(expected[j], words, header_mask, expected[j].cut_ok || in_flight(packet), ignored) == Outcome::kMismatch) {
        for (size_t later = j + 1; later < expected.size() && later < e + kSearchWindow; ++later) {
          if (expected[later].gone || identity(expected[later].words[0]) != id)
            continue;
          if (compare(expected[later], words, header_mask, expected[later].cut_ok || in_flight(packet), ignored) !=
              Outcome::kMismatch) {
            j = later;
            break;
          }
        }
      }
    }
    if (j >= expected.size() || j >= e + kSearchWindow) {
      note(received_at + ": unexpected packet, header " + hex(words[0]) + " [" + describe_header(words[0]) + "]" +
           (e < expected.size() ? "; next due " + where(expected[e]) + " header " + hex(expected[e].words[0])
                                : std::string("; nothing more was due")));
      continue;
    }
    int skipped = 0;
    for (size_t k = e; k < j; ++k) {
      ++skipped;
      if (expected[k].drop_ok || expected[k].gone || lost_in_ring(k, read_before, packet.first_byte))
        ++result.packets_missing_allowed;
      else
        note(received_at + ": " + where(expected[k]) + " is missing (header " + hex(expected[k].words[0]) + ")");
    }
    std::string detail;
    Outcome outcome = compare(expected[j], words, header_mask, expected[j].cut_ok || in_flight(packet), detail);
    switch (outcome) {
      case Outcome::kExact:
        ++result.packets_exact;
        result.exact.push_back(static_cast<int>(j));
        break;
      case Outcome::kInvalid: ++result.packets_invalid_variant; break;
      case Outcome::kCut: ++result.packets_cut; break;
      case Outcome::kMismatch: note(received_at + ", " + where(expected[j]) + ": " + detail + excuse(expected[j])); break;
    }
    if (expected[j].gone)
      note(received_at + ", " + where(expected[j]) + ": arrived after a core reset of its field" + excuse(expected[j]));
    result.matches.push_back(
        PacketMatch{expected[j].plan, expected[j].row, index, outcome == Outcome::kExact, outcome == Outcome::kCut});
    if (options.check_lost) {
      int lost = static_cast<int>(words[0] & 0xFF);
      int want = skipped > 255 ? 255 : skipped;
      if (lost != want)
        note(received_at + ", " + where(expected[j]) + ": LOST is " + std::to_string(lost) + ", expected " +
             std::to_string(want));
    }
    for (size_t w = 1; w < words.size(); ++w) {
      if (words[w] >> 31)
        ++result.valid_words;
      if ((words[w] >> 30) & 1)
        ++result.single_words;
    }
    e = j + 1;
  }
  for (size_t k = e; k < expected.size(); ++k) {
    if (expected[k].drop_ok || expected[k].gone || expected[k].tail || lost_in_ring(k, previous_end, kNever))
      ++result.packets_missing_allowed;
    else
      note("end of run: " + where(expected[k]) + " never arrived (header " + hex(expected[k].words[0]) + ")");
  }
  return result;
}

}  // namespace

void VideoRestart::rising_edge(uint64_t t) {
  ++rises;
  if (rises == kEarlyRises)
    ready_early = t;
  if (rises == kLateRises)
    ready_late = t + kSettingsTime + line_time;
}

Capture capture_of(const VideoRestart& restart, uint64_t field_start) {
  if (field_start < restart.start)
    return Capture::kPresent;
  if (field_start < restart.ready_early)
    return Capture::kAbsent;
  if (field_start <= restart.ready_late)
    return Capture::kEither;
  return Capture::kPresent;
}

std::string describe_header(uint32_t header) {
  std::ostringstream text;
  text << "SEQ " << (header >> 24) << " PARITY " << ((header >> 23) & 1) << " ROW " << ((header >> 16) & 0x7F)
       << " GEN " << ((header >> 12) & 0xF);
  if (header & 0x800)
    text << " VALID";
  if (header & 0x400)
    text << " SINGLE";
  if (header & 0x200)
    text << " BROKEN";
  if (header & 0x100)
    text << " NOREF";
  text << " LOST " << (header & 0xFF);
  return text.str();
}

CheckResult check_vectors(const std::vector<FieldPlan>& plans, const std::vector<DevicePacket>& received,
                          const CheckOptions& options) {
  std::vector<std::vector<Variant>> choices;
  size_t combinations = 1;
  double all = 1;
  bool exhaustive = true;
  for (const auto& plan : plans) {
    choices.push_back(variants_of(plan));
    all *= static_cast<double>(choices.back().size());
    if (exhaustive && combinations * choices.back().size() > options.max_combinations)
      exhaustive = false;
    if (exhaustive)
      combinations *= choices.back().size();
  }

  CheckResult best;
  bool have_best = false;
  size_t tried = 0;
  auto evaluate = [&](const std::vector<size_t>& digit) {
    ++tried;
    std::vector<Variant> choice(plans.size());
    for (size_t i = 0; i < plans.size(); ++i)
      choice[i] = choices[i][digit[i]];
    std::vector<int> first_packet;
    std::vector<ModelField> records;
    std::vector<Expected> expected = expected_packets(plans, choice, first_packet, &records);
    if (options.corrupt_expected >= 0) {
      long flat = options.corrupt_expected;
      for (auto& packet : expected) {
        if (flat < static_cast<long>(packet.words.size())) {
          packet.words[flat] ^= 0x00004000u;
          break;
        }
        flat -= static_cast<long>(packet.words.size());
      }
    }
    CheckResult result = align(plans, expected, received, options);
    if (options.corrupt_first_exact && !result.exact.empty()) {
      int j = result.exact.front();
      auto& words = expected[j].words;
      size_t w = words.size() > 1 ? words.size() - 1 : 0;
      words[w] ^= w ? 0x00004000u : 0x00001000u;
      CheckResult again = align(plans, expected, received, options);
      std::string what = "expected packet " + std::to_string(j) + " word " + std::to_string(w);
      if (again.errors > result.errors)
        again.messages.insert(again.messages.begin(), "self-test: corrupted " + what + ", caught");
      else
        again.messages.insert(again.messages.begin(), "self-test: corrupted " + what + ", NOT caught");
      ++again.errors;
      result = again;
    } else if (options.corrupt_first_exact) {
      ++result.errors;
      result.messages.insert(result.messages.begin(), "self-test: no packet compared equal, nothing to corrupt");
    }
    std::ostringstream text;
    for (size_t i = 0; i < plans.size(); ++i) {
      if (choices[i].size() <= 1)
        continue;
      text << "source field " << plans[i].source_index << ": ";
      if (!choice[i].present)
        text << (choice[i].cuts_previous ? "absent with the field end before it; " : "absent; ");
      else if (choice[i].reset_values)
        text << "on the 1080i reset values; ";
      else
        text << (choice[i].committed ? "committed" : "not committed") << ", first bad line "
             << choice[i].bad_line << (plans[i].clears_flexible ? (choice[i].clears ? ", references cleared" : ", references kept") : "")
             << (plans[i].unreported != 0 ? (choice[i].raster_valid ? ", raster valid" : ", raster invalid") : "");
      if (choice[i].present && plans[i].watchdog_ok)
        text << (choice[i].abandoned_row < 0 ? ", watchdog not fired"
                                             : ", given up at block row " + std::to_string(choice[i].abandoned_row));
      text << "; ";
    }
    result.variant = text.str();
    for (size_t i = 0; i < plans.size(); ++i)
      if (choice[i].present)
        ++result.fields_compared;
    bool better = !have_best || result.errors < best.errors;
    if (better) {
      result.model_fields = std::move(records);
      best = result;
      have_best = true;
      if (!options.dump_expected.empty()) {
        std::ofstream out(options.dump_expected);
        for (const auto& packet : expected) {
          for (size_t w = 0; w < packet.words.size(); ++w)
            out << (w ? " " : "") << hex(packet.words[w]);
          out << "\n";
        }
      }
    }
    return better;
  };

  // EVERY COMBINATION
  std::vector<size_t> digit(plans.size(), 0);
  if (exhaustive) {
    for (size_t n = 0; n < combinations; ++n) {
      evaluate(digit);
      if (best.errors == 0)
        break;
      for (size_t i = 0; i < digit.size(); ++i) {
        if (++digit[i] < choices[i].size())
          break;
        digit[i] = 0;
      }
    }
    return best;
  }

  // SEARCH BY NEIGHBOURING FIELDS
  // Too many outcomes to try them all. A field's outcome reaches later fields
  // only through the references and cut state of the next few, so runs of up
  // to three neighbouring open fields are tried together with the rest kept
  // at their best so far, until a pass gains nothing. An outcome found this
  // way is one of the combinations, so a pass is as strict as the full
  // search. A failure may miss a combination that passes, so it says so.
  std::vector<size_t> open;
  for (size_t i = 0; i < plans.size(); ++i)
    if (choices[i].size() > 1)
      open.push_back(i);
  evaluate(digit);
  std::vector<size_t> kept = digit;
  for (int pass = 0; pass < 4 && best.errors != 0; ++pass) {
    bool gained = false;
    for (size_t s = 0; s < open.size() && best.errors != 0; ++s) {
      size_t width = 0, product = 1;
      while (s + width < open.size() && width < 3 &&
             product * choices[open[s + width]].size() <= options.max_combinations / 8) {
        product *= choices[open[s + width]].size();
        ++width;
      }
      std::vector<size_t> trial = kept;
      for (size_t k = 0; k < width; ++k)
        trial[open[s + k]] = 0;
      for (size_t n = 0; n < product; ++n) {
        if (evaluate(trial)) {
          kept = trial;
          gained = true;
        }
        if (best.errors == 0)
          break;
        for (size_t k = 0; k < width; ++k) {
          if (++trial[open[s + k]] < choices[open[s + k]].size())
            break;
          trial[open[s + k]] = 0;
        }
      }
    }
    if (!gained)
      break;
  }
  best.search = std::to_string(tried) + " outcomes of the " + std::to_string(open.size()) +
                " flexible fields tried by neighbouring fields, " + std::to_string(static_cast<long long>(std::min(all, 1e18))) +
                " in all";
  if (best.errors != 0) {
    ++best.errors;
    best.messages.insert(best.messages.begin(),
                         "checker: more than " + std::to_string(options.max_combinations) + " outcomes of the " +
                             std::to_string(open.size()) + " flexible fields, and the best of " +
                             std::to_string(tried) + " tried by neighbouring fields fails");
  }
  return best;
}

}  // namespace tb
