#include "suite.h"

void test_packing() {
  // Vector word fields one at a time
  check::equal_words("packing vector word fields",
                     {me::pack_vector_word(true, false, {0, 0}, 0),
                      me::pack_vector_word(true, true, {0, 0}, 0),
                      me::pack_vector_word(true, false, {1, 0}, 0),
                      me::pack_vector_word(true, false, {0, 1}, 0),
                      me::pack_vector_word(true, false, {0, 0}, 1)},
                     {0x80000000, 0xC0000000, 0x80400000, 0x80004000, 0x80000001});

  // Signed fields and limits
  check::equal_words("packing vector word limits",
                     {me::pack_vector_word(true, false, {-1, 2}, 5),
                      me::pack_vector_word(true, true, {63, -28}, 16383),
                      me::pack_vector_word(true, false, {-64, 28}, 0),
                      me::pack_vector_word(true, false, {0, -32}, 1)},
                     {0xBFC08005, 0xCFF93FFF, 0xB0070000, 0x80380001});

  check::equal_words("packing invalid word", {me::pack_vector_word(false, false, {0, 0}, 0)},
                     {0x00000000});

  // Header fields one at a time
  check::equal_words(
      "packing header fields",
      {me::pack_header(1, 0, 0, 0, false, false, false, false, 0),
       me::pack_header(0, 1, 0, 0, false, false, false, false, 0),
       me::pack_header(0, 0, 1, 0, false, false, false, false, 0),
       me::pack_header(0, 0, 0, 1, false, false, false, false, 0),
       me::pack_header(0, 0, 0, 0, true, false, false, false, 0),
       me::pack_header(0, 0, 0, 0, false, true, false, false, 0),
       me::pack_header(0, 0, 0, 0, false, false, true, false, 0),
       me::pack_header(0, 0, 0, 0, false, false, false, true, 0),
       me::pack_header(0, 0, 0, 0, false, false, false, false, 1)},
      {0x01000000, 0x00800000, 0x00010000, 0x00001000, 0x00000800, 0x00000400, 0x00000200,
       0x00000100, 0x00000001});

  check::equal_words("packing header examples",
                     {me::pack_header(0xA5, 1, 67, 9, true, false, true, false, 3),
                      me::pack_header(0, 0, 127, 0, false, false, false, true, 0),
                      me::pack_header(255, 1, 127, 15, true, true, true, true, 255)},
                     {0xA5C39A03, 0x007F0100, 0xFFFFFFFF});

  // SEQ is the sequence number modulo 256
  check::equal_words("packing header sequence modulo 256",
                     {me::pack_header(300, 0, 0, 15, true, true, false, false, 255)},
                     {0x2C00FCFF});

  // Verdict words, one field at a time
  auto state = [](bool figure, bool cut, uint32_t value) {
    me::CutState result;
    result.figure = figure;
    result.cut = cut;
    result.value = value;
    return result;
  };
  check::equal_words("packing cut word fields",
                     {me::pack_cut_word(false, false, false, 0), me::pack_cut_word(false, false, true, 0),
                      me::pack_cut_word(true, false, true, 0), me::pack_cut_word(true, true, true, 0),
                      me::pack_cut_word(false, false, true, 1), me::pack_cut_word(false, false, true, 0x0FFFFFFF),
                      me::pack_cut_word(true, true, true, 0x08279040)},
                     {0x00000000, 0x20000000, 0xA0000000, 0xE0000000, 0x20000001, 0x2FFFFFFF, 0xE8279040});
  check::equal_words("packing cut word figure zero without FIGURE",
                     {me::pack_cut_word(false, false, false, 0x0ABCDEF)}, {0x00000000});
  check::equal_words("packing previous word fields",
                     {me::pack_previous_word(state(false, false, 0)), me::pack_previous_word(state(true, false, 0)),
                      me::pack_previous_word(state(true, true, 0)), me::pack_previous_word(state(true, false, 1)),
                      me::pack_previous_word(state(true, true, 0x0FFFFFFF))},
                     {0x00000000, 0x20000000, 0x60000000, 0x20000001, 0x6FFFFFFF});

  // Base word: FIGURE and Q alone, whatever the rest of the state
  auto based = [](bool figure, bool cut, uint32_t value, bool base_figure, uint32_t base) {
    me::CutState result;
    result.figure = figure;
    result.cut = cut;
    result.value = value;
    result.base_figure = base_figure;
    result.base = base;
    return result;
  };
  check::equal_words("packing base word fields",
                     {me::pack_base_word(based(false, false, 0, false, 0)), me::pack_base_word(based(true, true, 5, false, 0)),
                      me::pack_base_word(based(false, false, 0, true, 0)), me::pack_base_word(based(true, true, 5, true, 1)),
                      me::pack_base_word(based(true, false, 7, true, 0x0FFFFFFF)),
                      me::pack_base_word(based(true, true, 0x0FFFFFFF, true, 0x08279040))},
                     {0x00000000, 0x00000000, 0x20000000, 0x20000001, 0x2FFFFFFF, 0x28279040});

  // State from a field's own previous and base words, and into the next
  // field from its cut and base words: the base stays after a flagged field
  // and is the figure after any other
  std::vector<long long> states;
  auto add = [&](const me::CutState& state) {
    states.insert(states.end(), {state.figure, state.cut, state.value, state.base_figure, state.base});
  };
  add(me::cut_state_from_words(0x6000016Cu, 0x20000078u));
  add(me::cut_state_from_words(0x200000B8u, 0x200000B8u));
  add(me::cut_state_from_words(0x00000000u, 0x00000000u));
  add(me::next_cut_state(0xE000016Cu, 0x20000078u));
  add(me::next_cut_state(0xA00000B8u, 0x20000078u));
  add(me::next_cut_state(0x20000028u, 0x00000000u));
  add(me::next_cut_state(0x00000000u, 0x20000028u));
  add(me::next_cut_state(0xE8279040u, 0x28279040u));
  check::equal_values("packing cut state from the previous and base words", states,
                      {1, 1, 364, 1, 120, 1, 0, 184, 1, 184, 0, 0, 0, 0, 0,
                       1, 1, 364, 1, 120, 1, 0, 184, 1, 184, 1, 0, 40, 1, 40, 0, 0, 0, 0, 0,
                       1, 1, 0x08279040, 1, 0x08279040});

  // The state carried into the next field is the cut word with bit 31 clear
  std::vector<long long> decoded;
  for (uint32_t word : {0x00000000u, 0x20000001u, 0x6FFFFFFFu, 0xE8279040u, 0xA000007Cu, 0x80000000u}) {
    me::CutState carried = me::cut_state_from_word(word);
    decoded.insert(decoded.end(), {carried.figure, carried.cut, carried.value});
  }
  check::equal_values("packing cut state from words", decoded,
                      {0, 0, 0, 1, 0, 1, 1, 1, 0x0FFFFFFF, 1, 1, 0x08279040, 1, 0, 0x7C, 0, 0, 0});

  // CUT_CTRL: enable bit 0, RATIO 15:8, FALLBACK 23:16, FLOOR 31:24
  auto settings = [](bool enable, int ratio, int fallback, int floor) {
    me::CutSettings result;
    result.enable = enable;
    result.ratio = ratio;
    result.fallback = fallback;
    result.floor = floor;
    return result;
  };
  check::equal_words("packing CUT_CTRL fields",
                     {me::cut_ctrl_word(settings(true, 0, 0, 0)), me::cut_ctrl_word(settings(false, 255, 0, 0)),
                      me::cut_ctrl_word(settings(false, 0, 255, 0)), me::cut_ctrl_word(settings(false, 0, 0, 255)),
                      me::cut_ctrl_word(settings(true, 48, 8, 4))},
                     {0x00000001, 0x0000FF00, 0x00FF0000, 0xFF000000, 0x04083001});
  std::vector<long long> fields;
  for (uint32_t word : {0x00000001u, 0x0000FF00u, 0x00FF0000u, 0xFF000000u, 0x04083001u, 0x1E081000u}) {
    me::CutSettings taken = me::cut_settings_from_word(word);
    fields.insert(fields.end(), {taken.enable, taken.ratio, taken.fallback, taken.floor});
  }
  check::equal_values("packing CUT_CTRL from words", fields,
                      {1, 0, 0, 0, 0, 255, 0, 0, 0, 0, 255, 0, 0, 0, 0, 255, 1, 48, 8, 4, 0, 16, 8, 30});

  // Reset value of CUT_CTRL
  me::Config reset;
  check::equal_values("packing default cut settings",
                      {reset.cut.enable, reset.cut.ratio, reset.cut.fallback, reset.cut.floor}, {1, 48, 13, 4});
  check::equal_words("packing default CUT_CTRL word", {me::cut_ctrl_word(reset.cut)}, {0x040D3001});

  // Register reset values of PENALTY_LO and PENALTY_HI
  me::Config defaults;
  check::equal_values("packing default penalties",
                      {defaults.penalty.begin(), defaults.penalty.end()},
                      {0x00, 0x08, 0x08, 0x04, 0x04, 0x18, 0x00, 0x18});

  // Packet file round trip
  std::vector<me::Packet> packets = {{{0xA5C39A03, 0x80000000, 0xCFF93FFF}}, {{0x007F0100}}};
  std::string path = options.work_folder + "/packets_roundtrip.txt";
  me::write_packets(path, packets);
  auto flat = [](const std::vector<me::Packet>& list) {
    std::vector<uint32_t> words;
    for (const me::Packet& packet : list) {
      words.push_back(static_cast<uint32_t>(packet.words.size()));
      words.insert(words.end(), packet.words.begin(), packet.words.end());
    }
    return words;
  };
  check::equal_words("packing packet file round trip", flat(me::read_packets(path)),
                     flat(packets));

  // Sequence file round trip and the field records taken from it
  me::Sequence sequence;
  sequence.width = 16;
  sequence.height = 3;
  sequence.fields = 3;
  sequence.first_parity = 1;
  for (int index = 0; index < 16 * 3 * 3; ++index)
    sequence.luma.push_back(static_cast<uint8_t>(index * 7));
  std::string sequence_path = options.work_folder + "/sequence_roundtrip.seq";
  me::write_sequence(sequence_path, sequence);
  me::Sequence back = me::read_sequence(sequence_path);
  std::vector<long long> read_values = {back.width, back.height, back.fields, back.first_parity};
  read_values.insert(read_values.end(), back.luma.begin(), back.luma.end());
  std::vector<long long> written = {16, 3, 3, 1};
  written.insert(written.end(), sequence.luma.begin(), sequence.luma.end());
  check::equal_values("packing sequence file round trip", read_values, written);

  std::vector<long long> records;
  std::vector<long long> expected_records;
  for (int index = 0; index < 3; ++index) {
    me::Field field = me::sequence_field(sequence, index);
    records.insert(records.end(), {field.width, field.height, field.parity, field.generation,
                                   field.raster_valid, field.committed, field.first_bad_line < 0 ||
                                   field.first_bad_line >= field.height});
    records.insert(records.end(), field.luma.begin(), field.luma.end());
    expected_records.insert(expected_records.end(), {16, 3, (1 + index) % 2, 0, 1, 1, 1});
    expected_records.insert(expected_records.end(), sequence.luma.begin() + index * 48,
                            sequence.luma.begin() + (index + 1) * 48);
  }
  check::equal_values("packing sequence field records", records, expected_records);
}
