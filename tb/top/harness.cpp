#include <algorithm>
#include <array>
#include <cinttypes>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include <fcntl.h>
#include <signal.h>
#include <spawn.h>
#include <sys/wait.h>
#include <unistd.h>

#include "dpp/channel.h"
#include "dpp/coincidence.h"
#include "dpp/merge.h"
#include "dpp/output.h"
#include "dpp/registers.h"
#include "dpp/sample_file.h"
#include "host_model.h"
#include "svdpi.h"

using namespace dpp;

namespace {

// waveform: generator samples from k0 on, the first of them held before k0
struct Waveform {
  uint64_t k0 = 0;
  int64_t hold_from = 0;
  int64_t hold_to = 0;
  std::vector<SampleWord> samples;

  uint16_t at(unsigned channel, int64_t index) const {
    if (samples.empty()) return 0;
    if (index >= hold_from && index < hold_to) index = hold_to;
    int64_t k = index - int64_t(k0);
    if (k < 0) k = 0;
    if (k >= int64_t(samples.size())) k = int64_t(samples.size()) - 1;
    return samples[size_t(k)][channel] & 0x3FFF;
  }
};

Waveform wave;
std::unique_ptr<host::Model> host_model;
std::vector<host::RegisterOp> staged;

struct RegisterWrite {
  uint16_t address;
  uint32_t value;
};
std::vector<RegisterWrite> script;

host::Bytes archived_stream;

// scenarios: the stream may carry GAP words from a full ring
bool gaps_allowed = false;

// mode of each run in START order ('L' list, 'M' mapping), empty when the script's mode holds for all
std::string run_modes;

// host words before this one are not compared, used after a cut record
size_t skip_words = 0;

std::vector<StreamItem> rtl_stream;
std::vector<Cluster> rtl_clusters;
// when each counter latch pulsed and each START, BOUNDARY or STOP marker was taken, in ps
std::vector<uint64_t> rtl_latch_times;
std::vector<uint64_t> rtl_set_marker_times;
std::vector<std::string> failures;

void fail(const std::string &text) {
  failures.push_back(text);
  std::printf("FAIL  %s\n", text.c_str());
}

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%016" PRIx64, value);
  return text;
}

std::string describe(const StreamItem &s) {
  char text[160];
  std::snprintf(text, sizeof text, "%s %2u ts %" PRIu64 ".%02u energy %5u flags %u", s.marker ? "marker" : "event ",
                s.source, s.ev.ts >> 4, unsigned(s.ev.ts & 15), s.ev.energy, s.ev.flags);
  return text;
}

std::string describe(const Cluster &c) {
  char text[160];
  std::snprintf(text, sizeof text, "%s %2u ts %" PRIu64 ".%02u mult %2u energy %5u flags %u",
                c.marker ? "marker" : "event ", c.source, c.ts >> 4, unsigned(c.ts & 15), c.mult, c.energy, c.flags);
  return text;
}

std::vector<uint64_t> to_words(const host::Bytes &bytes) {
  std::vector<uint64_t> words;
  for (size_t i = 0; i + 8 <= bytes.size(); i += 8) {
    uint64_t w = 0;
    for (int b = 0; b < 8; b++) w |= uint64_t(bytes[i + b]) << (8 * b);
    words.push_back(w);
  }
  return words;
}

// list words and pixel records as received by the host
std::vector<uint64_t> host_words() { return to_words(host_model->stream); }

// index of the n-th START word at the top level of the stream
size_t start_word(const std::vector<uint64_t> &words, int n) {
  for (size_t i = 0; i < words.size();) {
    if ((words[i] >> 60) == kWordStart && n-- == 0) return i;
    if ((words[i] >> 60) == kWordPixel) {
      size_t length = uint32_t(words[i]) / 8;
      i += length ? length : 1;
    } else {
      i++;
    }
  }
  return words.size();
}

// top-level words, skipping the body of each pixel record
std::vector<uint64_t> top_words(const std::vector<uint64_t> &words) {
  std::vector<uint64_t> top;
  for (size_t i = 0; i < words.size();) {
    top.push_back(words[i]);
    if ((words[i] >> 60) == kWordPixel) {
      size_t length = uint32_t(words[i]) / 8;
      i += length ? length : 1;
    } else {
      i++;
    }
  }
  return top;
}

}  // namespace

// waveform
extern "C" int wave_load(const char *path, long long k0) {
  try {
    SampleReader reader(path);
    wave.k0 = uint64_t(k0);
    wave.samples.clear();
    std::vector<SampleWord> block;
    while (reader.read(block, 65536) > 0) wave.samples.insert(wave.samples.end(), block.begin(), block.end());
    return int(wave.samples.size());
  } catch (const std::exception &e) {
    std::printf("FAIL  sample file: %s\n", e.what());
    return -1;
  }
}

// a second constant stretch, for restarts in mid-run
extern "C" void wave_hold(long long from, long long to) {
  wave.hold_from = from;
  wave.hold_to = to;
}

extern "C" int wave_sample(int side, long long index, int input) {
  return wave.at(unsigned(side * 8 + input), index);
}

// register script, the same text format as RegisterConfig reads
extern "C" int script_load(const char *path) {
  script.clear();
  std::ifstream in(path);
  if (!in) {
    std::printf("FAIL  cannot open %s\n", path);
    return -1;
  }
  RegisterConfig check;
  try {
    check.load_file(path);
  } catch (const std::exception &e) {
    std::printf("FAIL  register script: %s\n", e.what());
    return -1;
  }
  std::string line;
  while (std::getline(in, line)) {
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    std::string verb, address, value;
    if (!(words >> verb)) continue;
    words >> address >> value;
    script.push_back({uint16_t(std::strtoul(address.c_str(), nullptr, 0)),
                      uint32_t(std::strtoul(value.c_str(), nullptr, 0))});
  }
  return int(script.size());
}

extern "C" void script_entry(int index, int *address, int *value) {
  *address = script[size_t(index)].address;
  *value = int(script[size_t(index)].value);
}

// host and phy
extern "C" void host_create() {
  host_model.reset(new host::Model());
}

extern "C" void host_rx_edge(unsigned char rising, char *nibble, char *ctl) {
  uint8_t n = 0;
  bool c = false;
  host_model->transmit_edge(rising != 0, n, c);
  *nibble = char(n);
  *ctl = char(c);
}

extern "C" void host_tx_edge(unsigned char rising, char nibble, char ctl) {
  host_model->receive_edge(rising != 0, nibble & 15, ctl != 0);
}

extern "C" void host_stage(unsigned char write, int address, int data) {
  staged.push_back({write != 0, uint16_t(address), uint32_t(data)});
}

extern "C" void host_send(int sequence) {
  host_model->send_command(uint32_t(sequence), staged);
  staged.clear();
}

// number of replies seen with this sequence number
extern "C" int host_replies(int sequence) {
  int count = 0;
  for (const host::Reply &r : host_model->replies)
    if (r.sequence == uint32_t(sequence)) count++;
  return count;
}

// result of one op of the newest reply with this sequence number
extern "C" int host_result(int sequence, int index, int *status, int *data) {
  for (auto r = host_model->replies.rbegin(); r != host_model->replies.rend(); ++r)
    if (r->sequence == uint32_t(sequence)) {
      if (index >= int(r->results.size())) return 0;
      *status = r->results[size_t(index)].status;
      *data = int(r->results[size_t(index)].data);
      return 1;
    }
  return 0;
}

// every reply with this sequence number carries the same bytes
extern "C" int host_replies_equal(int sequence) {
  const host::Bytes *first = nullptr;
  for (const host::Reply &r : host_model->replies)
    if (r.sequence == uint32_t(sequence)) {
      if (!first) first = &r.payload;
      else if (r.payload != *first) return 0;
    }
  return first != nullptr;
}

extern "C" void host_set(const char *knob, long long value) {
  std::string k = knob;
  if (k == "drop") host_model->drop_data = int(value);
  else if (k == "duplicate") host_model->duplicate_data = int(value);
  else if (k == "auto_ack") host_model->auto_ack = value != 0;
  else if (k == "auto_resend") host_model->auto_resend = value != 0;
  else if (k == "tolerate_bad") host_model->tolerate_bad_frames = value != 0;
  else if (k == "stall") {
    if (value) host_model->stall = true;
    else host_model->end_stall();
  } else if (k == "resend") host_model->send_resend(host_model->expected());
  else if (k == "ack") host_model->send_ack(host_model->expected());
  else std::printf("FAIL  unknown host knob %s\n", knob);
}

extern "C" long long host_get(const char *what) {
  std::string k = what;
  if (k == "bytes") return (long long)host_model->stream.size();
  if (k == "packets") return (long long)host_model->data_packets;
  if (k == "dropped") return (long long)host_model->dropped_packets;
  if (k == "duplicates") return (long long)host_model->duplicate_packets;
  if (k == "gaps") return (long long)host_model->gaps;
  if (k == "acks") return (long long)host_model->acks_sent;
  if (k == "resends") return (long long)host_model->resends_sent;
  if (k == "errors") return (long long)host_model->errors.size();
  if (k == "bad_frames") return (long long)host_model->bad_frames;
  if (k == "frames") return (long long)host_model->frames_received;
  if (k == "transmitting") return host_model->transmitting() ? 1 : 0;
  std::printf("FAIL  unknown host counter %s\n", what);
  return -1;
}

// the ring was lost: keep what came so far and take the new stream from offset 0
extern "C" void host_restart_stream() {
  archived_stream = host_model->stream;
  host_model->stream.clear();
}

// first word of the stream after a restart
extern "C" long long host_first_word() {
  std::vector<uint64_t> words = host_words();
  return words.empty() ? -1 : (long long)words[0];
}

// one word of the n-th pixel record of the received stream, -1 past the end
extern "C" long long host_record_word(int record, int index) {
  std::vector<uint64_t> words = host_words();
  for (size_t i = 0; i < words.size();) {
    if ((words[i] >> 60) != kWordPixel) {
      i++;
      continue;
    }
    size_t length = uint32_t(words[i]) / 8;
    if (record-- == 0)
      return index >= 0 && size_t(index) < length && i + size_t(index) < words.size() ? (long long)words[i + size_t(index)]
                                                                                        : -1;
    i += length ? length : 1;
  }
  return -1;
}

// data packets that arrive below the offset of the one before them, one per rewind
long long rewinds_seen = 0;

extern "C" void watch_rewinds() {
  host_model->data_observer = [last = uint64_t(0)](uint64_t offset, const uint8_t *, size_t length) mutable {
    if (offset < last) rewinds_seen++;
    last = offset + length;
  };
}

extern "C" long long rewinds() { return rewinds_seen; }

extern "C" void host_print_errors() {
  size_t shown = 0;
  for (const std::string &e : host_model->errors)
    if (shown++ < 20) std::printf("host: %s\n", e.c_str());
  if (host_model->errors.size() > 20) std::printf("host: %zu errors in all\n", host_model->errors.size());
}

// received stream words, converted again only when the stream has grown
namespace {
std::vector<uint64_t> word_view;
size_t word_view_bytes = SIZE_MAX;

const std::vector<uint64_t> &received_words() {
  if (word_view_bytes != host_model->stream.size()) {
    word_view = host_words();
    word_view_bytes = host_model->stream.size();
  }
  return word_view;
}
}  // namespace

extern "C" int host_word_count() { return int(received_words().size()); }

extern "C" long long host_word(int index) {
  const std::vector<uint64_t> &words = received_words();
  return index >= 0 && size_t(index) < words.size() ? (long long)words[size_t(index)] : -1;
}

// words of a kind seen at the top level of the received stream
extern "C" int host_count_words(int type) {
  int count = 0;
  for (uint64_t w : top_words(host_words()))
    if (int(w >> 60) == type) count++;
  return count;
}

// rtl taps
extern "C" void tap_stream(unsigned char marker, int source, long long ts, int energy, int flags) {
  StreamItem s;
  s.marker = marker != 0;
  s.source = uint8_t(source);
  s.ev.ts = uint64_t(ts) & kTimestampMask;
  s.ev.energy = uint16_t(energy);
  s.ev.flags = uint8_t(flags);
  rtl_stream.push_back(s);
}

extern "C" void tap_cluster(unsigned char marker, int source, int mult, int flags, int energy, long long ts,
                            long long at) {
  Cluster c;
  c.marker = marker != 0;
  c.source = uint8_t(source);
  c.mult = uint8_t(mult);
  c.flags = uint8_t(flags);
  c.energy = uint16_t(energy);
  c.ts = uint64_t(ts) & kTimestampMask;
  rtl_clusters.push_back(c);
  if (c.marker && (c.source == kMarkStart || c.source == kMarkBoundary || c.source == kMarkStop))
    rtl_set_marker_times.push_back(uint64_t(at));
}

extern "C" void tap_latch(long long at) { rtl_latch_times.push_back(uint64_t(at)); }

// forget the taps, used after a proc reset restarts the time base
extern "C" void tap_clear() {
  rtl_stream.clear();
  rtl_clusters.clear();
  rtl_latch_times.clear();
  rtl_set_marker_times.clear();
}

extern "C" void tb_fail(const char *text) { fail(text); }

extern "C" void set_run_modes(const char *modes) { run_modes = modes; }

// cuts that the host finds in its stream, the first of them returned
extern "C" int host_find_cuts(int mapping, int ended, long long *first, long long *present, long long *resume,
                              int *below_time) {
  std::vector<host::StreamCut> cuts =
      mapping ? host::record_cuts(host_model->stream, ended != 0) : host::list_cuts(host_model->stream);
  *first = *present = *resume = -1;
  *below_time = 0;
  for (const host::StreamCut &c : cuts)
    std::printf("info  %s cut at word %zu after %zu words, the stream goes on at word %zu%s\n",
                mapping ? "record" : "list run", c.first, c.present, c.resume,
                mapping ? "" : (c.below_time ? ", START below the last timestamp" : ", START not below the last timestamp"));
  if (!cuts.empty()) {
    *first = (long long)cuts[0].first;
    *present = (long long)cuts[0].present;
    *resume = (long long)cuts[0].resume;
    *below_time = cuts[0].below_time;
  }
  return int(cuts.size());
}

extern "C" void compare_from_word(long long word) { skip_words = size_t(word); }

namespace {

// words as the release presents them, in runs of consecutive time indices
struct WordRun {
  uint64_t begin;
  std::vector<std::array<uint16_t, 8>> words;
};

std::array<std::vector<WordRun>, 2> word_runs;

// time index minus sample index of a run, or no value when no offset fits
bool place_run(const WordRun &run, int side, int64_t &offset) {
  std::array<uint16_t, 8> level;
  for (unsigned i = 0; i < 8; i++) level[i] = wave.at(side * 8 + i, int64_t(wave.k0));

  size_t first = 0;
  while (first < run.words.size() && run.words[first] == level) first++;
  if (first == run.words.size()) return false;

  int64_t t = int64_t(run.begin + first);
  for (size_t k = 1; k < wave.samples.size(); k++) {
    int64_t n = int64_t(wave.k0 + k);
    bool same = true;
    for (unsigned i = 0; i < 8 && same; i++) same = wave.at(side * 8 + i, n) == run.words[first][i];
    if (!same) continue;

    size_t differing = 0;
    for (size_t w = 0; w < run.words.size(); w++)
      for (unsigned i = 0; i < 8; i++)
        differing += wave.at(side * 8 + i, int64_t(run.begin + w) - (t - n)) != run.words[w][i];
    if (differing == 0) {
      offset = t - n;
      return true;
    }
  }
  return false;
}

}  // namespace

extern "C" void word_record(int side, long long index, const svBitVecVal *samples) {
  auto &runs = word_runs[size_t(side)];
  if (runs.empty() || runs.back().begin + runs.back().words.size() != uint64_t(index))
    runs.push_back({uint64_t(index), {}});
  std::array<uint16_t, 8> word;
  for (unsigned i = 0; i < 8; i++) {
    uint16_t value = 0;
    for (unsigned b = 0; b < 14; b++) {
      unsigned position = i * 14 + b;
      value |= uint16_t(((samples[position / 32] >> (position % 32)) & 1) << b);
    }
    word[i] = value;
  }
  runs.back().words.push_back(word);
}

// Simultaneous samples carry equal sample indices on both converters, so the
// skew is the difference of the two offsets wherever their runs overlap.
extern "C" int word_alignment(int max_skew) {
  size_t before = failures.size();
  std::array<std::vector<int64_t>, 2> offsets;
  for (int side = 0; side < 2; side++) {
    if (word_runs[side].empty()) fail(std::string("ADC ") + char('A' + side) + ": no words recorded");
    for (const WordRun &run : word_runs[side]) {
      int64_t offset = 0;
      if (!place_run(run, side, offset)) {
        fail(std::string("ADC ") + char('A' + side) + ": words from time index " + std::to_string(run.begin) +
             " match no stretch of the samples sent");
        offsets[side].push_back(INT64_MIN);
        continue;
      }
      offsets[side].push_back(offset);
      std::printf("info  words of ADC %c from %" PRIu64 " to %" PRIu64 ": time index = sample index %+" PRId64
                  ", %zu words equal to those sent\n",
                  'A' + side, run.begin, run.begin + run.words.size(), offset, run.words.size());
    }
  }

  int pairs = 0;
  for (size_t a = 0; a < word_runs[0].size(); a++)
    for (size_t b = 0; b < word_runs[1].size(); b++) {
      const WordRun &ra = word_runs[0][a];
      const WordRun &rb = word_runs[1][b];
      uint64_t from = std::max(ra.begin, rb.begin);
      uint64_t to = std::min(ra.begin + ra.words.size(), rb.begin + rb.words.size());
      if (from >= to || offsets[0][a] == INT64_MIN || offsets[1][b] == INT64_MIN) continue;
      int64_t skew = offsets[0][a] - offsets[1][b];
      pairs++;
      std::printf("info  word skew %+" PRId64 " samples from %" PRIu64 " to %" PRIu64 "\n", skew, from, to);
      if (skew > max_skew || skew < -max_skew)
        fail("simultaneous words of ADC A and B are " + std::to_string(skew) + " time indices apart from " +
             std::to_string(from));
    }
  if (pairs == 0) fail("no stretch in which both converters presented words");
  return int(failures.size() - before);
}

namespace {

// a stretch of time indices in which one ADC's lanes were valid
struct Segment {
  uint64_t begin;
  uint64_t end;
  int64_t offset;
  bool found;
};

struct Comparison {
  RegisterConfig registers;
  std::array<ChannelConfig, kChannels> channels;
  std::vector<StreamItem> markers;
  std::array<std::vector<Segment>, 2> segments;
  uint64_t first_index = 0;
  uint64_t cut = 0;
  std::array<std::vector<Event>, kChannels> rtl_events;
  std::array<std::vector<Event>, kChannels> model_events;
  std::vector<std::pair<uint64_t, std::array<CounterSet, kChannels>>> latches;
  int max_skew = 1;
};

const Segment *segment_at(const std::vector<Segment> &list, uint64_t t) {
  for (const Segment &s : list)
    if (t >= s.begin && t < s.end) return &s;
  return nullptr;
}

// Run the channels of one side over [from, to). Channels are fed their own
// ADC's sample t - offset of the segment holding t, and dead outside segments.
void run_channels(Comparison &cmp, int side, uint64_t from, uint64_t to,
                  const std::array<std::vector<Segment>, 2> &segments, bool latch) {
  std::array<ChannelModel, 8> models;
  for (unsigned i = 0; i < 8; i++) {
    models[i].configure(cmp.channels[side * 8 + i]);
    cmp.model_events[side * 8 + i].clear();
  }
  std::vector<uint64_t> latch_times;
  for (const StreamItem &m : cmp.markers)
    if (m.source == kMarkStart || m.source == kMarkBoundary || m.source == kMarkStop)
      latch_times.push_back(m.ev.ts >> 4);
  size_t next_latch = 0;
  std::vector<Event> out;
  for (uint64_t t = from; t < to; t++) {
    const Segment *s = segment_at(segments[side], t);
    for (unsigned i = 0; i < 8; i++) {
      out.clear();
      uint16_t x = s ? wave.at(side * 8 + i, int64_t(t) - s->offset) : 0;
      models[i].step(t, x, s != nullptr, false, out);
      for (const Event &e : out) cmp.model_events[side * 8 + i].push_back(e);
    }
    while (latch && next_latch < latch_times.size() && latch_times[next_latch] <= t) {
      if (latch_times[next_latch] == t) {
        size_t k = next_latch;
        if (cmp.latches.size() <= k) cmp.latches.resize(k + 1);
        cmp.latches[k].first = t;
        for (unsigned i = 0; i < 8; i++) cmp.latches[k].second[side * 8 + i] = models[i].counters();
      }
      next_latch++;
    }
  }
}

// Offsets from trigger times alone, which the fast filter fixes whatever the
// baseline. The channels are run once on sample indices, and every one of the
// first few rtl events of a segment votes for each sample-index event of its
// channel with the same fraction.
void find_offsets(Comparison &cmp, int side) {
  const int64_t from = std::max<int64_t>(1, int64_t(wave.k0) - 4096);
  const int64_t to = int64_t(wave.k0 + wave.samples.size()) + 4096;
  std::array<std::vector<Event>, 8> plain;
  std::array<ChannelModel, 8> models;
  std::vector<Event> out;
  for (unsigned i = 0; i < 8; i++) models[i].configure(cmp.channels[side * 8 + i]);
  for (int64_t n = from; n < to; n++)
    for (unsigned i = 0; i < 8; i++) {
      out.clear();
      models[i].step(uint64_t(n), wave.at(side * 8 + i, n), true, false, out);
      plain[i].insert(plain[i].end(), out.begin(), out.end());
    }

  for (size_t k = 0; k < cmp.segments[side].size(); k++) {
    Segment &seg = cmp.segments[side][k];
    std::map<int64_t, int> votes;
    int voters = 0;
    for (unsigned i = 0; i < 8; i++) {
      int used = 0;
      for (const Event &r : cmp.rtl_events[side * 8 + i]) {
        if ((r.ts >> 4) < seg.begin || (r.ts >> 4) >= seg.end) continue;
        if (used++ == 3) break;
        voters++;
        for (const Event &m : plain[i])
          if ((m.ts & 15) == (r.ts & 15)) votes[int64_t(r.ts >> 4) - int64_t(m.ts >> 4)]++;
      }
    }
    seg.found = false;
    if (votes.empty()) {
      std::printf("note  ADC %c segment %zu from %" PRIu64 ": no rtl events to place it\n", 'A' + side, k, seg.begin);
      continue;
    }
    auto best = std::max_element(votes.begin(), votes.end(),
                                 [](const auto &a, const auto &b) { return a.second < b.second; });
    if (best->second * 2 < voters) {
      std::printf("note  ADC %c segment %zu from %" PRIu64 ": best offset has %d of %d votes\n", 'A' + side, k,
                  seg.begin, best->second, voters);
      continue;
    }
    seg.offset = best->first;
    seg.found = true;
    std::string end = seg.end == UINT64_MAX ? std::string("the end") : std::to_string(seg.end);
    std::printf("info  ADC %c segment %zu from %" PRIu64 " to %s: time index = sample index %+" PRId64
                " (%d of %d events agree)\n",
                'A' + side, k, seg.begin, end.c_str(), seg.offset, best->second, voters);
  }
}

int compare_events(Comparison &cmp, unsigned c, uint64_t from) {
  std::vector<Event> rtl, model;
  for (const Event &e : cmp.rtl_events[c])
    if (e.ts >= from && e.ts < cmp.cut) rtl.push_back(e);
  for (const Event &e : cmp.model_events[c])
    if (e.ts >= from && e.ts < cmp.cut) model.push_back(e);
  size_t n = std::min(rtl.size(), model.size());
  for (size_t i = 0; i < n; i++)
    if (!(rtl[i] == model[i])) {
      char text[256];
      std::snprintf(text, sizeof text,
                    "channel %u event %zu differs: rtl ts %" PRIu64 ".%02u energy %u flags %u, model ts %" PRIu64
                    ".%02u energy %u flags %u",
                    c, i, rtl[i].ts >> 4, unsigned(rtl[i].ts & 15), rtl[i].energy, rtl[i].flags, model[i].ts >> 4,
                    unsigned(model[i].ts & 15), model[i].energy, model[i].flags);
      fail(text);
      return 1;
    }
  if (rtl.size() != model.size()) {
    fail("channel " + std::to_string(c) + ": rtl has " + std::to_string(rtl.size()) + " events, model " +
         std::to_string(model.size()));
    return 1;
  }
  return 0;
}

}  // namespace

namespace {

// Every run between GAP words equals a stretch of the model's words, and each
// GAP word counts exactly the events that the model has between two runs.
// The packer restates the time after a GAP word, so one TIME word there is
// not matched.
void compare_with_gaps(const std::vector<uint64_t> &received, const std::vector<uint64_t> &expected,
                       bool complete) {
  size_t i = 0;
  size_t j = 0;
  size_t gaps = 0;
  uint64_t dropped = 0;
  while (i < received.size()) {
    if ((received[i] >> 60) != kWordGap) {
      if (j >= expected.size() || received[i] != expected[j]) {
        fail("host stream differs at word " + std::to_string(i) + " of " + std::to_string(received.size()) +
             ": rtl " + hex(received[i]) + " model " + (j < expected.size() ? hex(expected[j]) : std::string("-")) +
             " at model word " + std::to_string(j));
        return;
      }
      i++;
      j++;
      continue;
    }

    uint64_t count = 0;
    while (i < received.size() && (received[i] >> 60) == kWordGap) count += uint32_t(received[i++]);
    gaps++;
    dropped += count;
    size_t resume = i;
    if (resume < received.size() && (received[resume] >> 60) == kWordTime) resume++;
    // two words place the run, or the last one when a STOP follows at once
    size_t anchor = std::min<size_t>(2, received.size() - resume);
    if (anchor == 0) {
      fail("the stream ends with GAP word " + std::to_string(gaps));
      return;
    }
    size_t found = expected.size();
    for (size_t k = j; k + anchor <= expected.size(); k++)
      if (std::equal(received.begin() + long(resume), received.begin() + long(resume + anchor),
                     expected.begin() + long(k))) {
        found = k;
        break;
      }
    if (found == expected.size()) {
      fail("the " + std::to_string(anchor) + " words after GAP word " + std::to_string(gaps) + " from " +
           hex(received[resume]) + " are not in the model stream after word " + std::to_string(j));
      return;
    }
    uint64_t events = 0;
    for (size_t k = j; k < found; k++) events += (expected[k] >> 60) == kWordEvent;
    std::printf("info  GAP word %zu counts %" PRIu64 " events, the model has %" PRIu64 " events and %zu words there\n",
                gaps, count, events, found - j);
    if (events != count)
      fail("GAP word " + std::to_string(gaps) + " counts " + std::to_string(count) + " events, the model skips " +
           std::to_string(events));
    i = resume;
    j = found;
  }
  if (complete && j != expected.size())
    fail("host stream ends at model word " + std::to_string(j) + " of " + std::to_string(expected.size()));
  std::printf("info  %zu stream words compared, %zu GAP words, %" PRIu64 " events dropped at the ring\n",
              received.size(), gaps, dropped);
}

}  // namespace

// Compare everything the rtl produced with the model. k0 is the first sample
// index of the waveform after the last constant stretch, and from_start the
// number of START words of the host stream to skip.
extern "C" int check_run(const char *regs_path, long long k0, int expect_list, int expect_pixels, int from_start) {
  size_t failures_before = failures.size();
  Comparison cmp;
  try {
    cmp.registers.load_file(regs_path);
  } catch (const std::exception &e) {
    fail(std::string("register script: ") + e.what());
    return 1;
  }
  cmp.channels = cmp.registers.channels();
  if (rtl_stream.empty()) {
    fail("the merge output carried nothing");
    return 1;
  }

  // markers and events of the rtl
  for (const StreamItem &s : rtl_stream) {
    if (s.marker) cmp.markers.push_back(s);
    else cmp.rtl_events[s.source & 15].push_back(s.ev);
  }
  cmp.cut = rtl_stream.back().ev.ts;
  size_t stops = 0;
  for (const StreamItem &m : cmp.markers) stops += m.source == kMarkStop;
  // without a STOP the stream is compared as far as it came
  const bool complete = stops > 0;
  if (!complete) fail("no STOP marker left the merge, so the stream is compared as a prefix");

  // the model starts well inside the constant part of both waveforms
  cmp.first_index = 0;
  int64_t earliest = 0;
  bool have = false;
  for (const StreamItem &m : cmp.markers)
    if (m.source == kMarkStart) {
      int64_t t = int64_t(m.ev.ts >> 4);
      if (!have || t < earliest) earliest = t;
      have = true;
    }
  if (!have) {
    fail("no START marker left the merge");
    return 1;
  }

  // lane-valid segments of each side from the rtl's DEAD and ALIVE markers
  for (int side = 0; side < 2; side++) {
    uint16_t mask = uint16_t(0xFF << (8 * side));
    uint64_t begin = 0;
    bool alive = true;
    for (const StreamItem &m : cmp.markers) {
      uint16_t channels = m.ev.energy;
      if (m.source == kMarkDead && (channels & mask) && alive) {
        cmp.segments[side].push_back({begin, m.ev.ts >> 4, 0, false});
        alive = false;
      } else if (m.source == kMarkAlive && (channels & mask) && !alive) {
        begin = m.ev.ts >> 4;
        alive = true;
      }
    }
    if (alive) cmp.segments[side].push_back({begin, UINT64_MAX, 0, false});
  }

  // the first segment starts with the model 1,200 samples before the start
  // or the waveform, whichever is earlier
  {
    int64_t wave_start = int64_t(k0) - 200;
    for (int side = 0; side < 2; side++)
      if (!cmp.segments[side].empty() && cmp.segments[side][0].begin == 0) {
        int64_t from = std::min<int64_t>(earliest, wave_start) - 1200;
        cmp.first_index = uint64_t(std::max<int64_t>(from, 1));
      }
    for (int side = 0; side < 2; side++)
      if (!cmp.segments[side].empty() && cmp.segments[side][0].begin == 0)
        cmp.segments[side][0].begin = cmp.first_index;
  }

  // sample offsets per side and segment
  for (int side = 0; side < 2; side++) find_offsets(cmp, side);
  for (int side = 0; side < 2; side++)
    for (const Segment &s : cmp.segments[side])
      if (!s.found) {
        size_t events = 0;
        for (unsigned i = 0; i < 8; i++)
          for (const Event &e : cmp.rtl_events[side * 8 + i])
            events += (e.ts >> 4) >= s.begin && (e.ts >> 4) < s.end;
        if (events > 0)
          fail(std::string("ADC ") + char('A' + side) + ": no offset found for the segment from " +
               std::to_string(s.begin) + " with " + std::to_string(events) + " rtl events");
      }

  // sample alignment across the ADCs in every pair of overlapping segments
  for (const Segment &a : cmp.segments[0])
    for (const Segment &b : cmp.segments[1])
      if (a.found && b.found && a.begin < b.end && b.begin < a.end) {
        int64_t skew = a.offset - b.offset;
        std::printf("info  ADC skew %+" PRId64 " samples from %" PRIu64 "\n", skew, std::max(a.begin, b.begin));
        if (skew > cmp.max_skew || skew < -cmp.max_skew)
          fail("ADC A and B sample indices differ by " + std::to_string(skew) + " samples");
      }

  // final channel run with the found offsets
  uint64_t to = cmp.cut + 4096;
  for (int side = 0; side < 2; side++) run_channels(cmp, side, cmp.first_index, to, cmp.segments, true);

  // energies and timestamps per channel
  int channels_checked = 0;
  for (unsigned c = 0; c < kChannels; c++) {
    if (!cmp.channels[c].enable) continue;
    channels_checked++;
    if (cmp.model_events[c].empty() && !cmp.rtl_events[c].empty())
      fail("channel " + std::to_string(c) + ": the model has no events");
    compare_events(cmp, c, 0);
  }
  size_t total_events = 0;
  for (unsigned c = 0; c < kChannels; c++) total_events += cmp.rtl_events[c].size();
  std::printf("info  %zu rtl events, %d channels compared, cut at %" PRIu64 "\n", total_events, channels_checked,
              cmp.cut >> 4);
  if (total_events == 0) fail("no events at all");

  // merged stream: model events with the rtl's own markers
  std::vector<StreamItem> model_stream;
  for (unsigned c = 0; c < kChannels; c++)
    for (const Event &e : cmp.model_events[c])
      if (e.ts < cmp.cut) {
        StreamItem s;
        s.source = uint8_t(c);
        s.ev = e;
        model_stream.push_back(s);
      }
  for (const StreamItem &m : cmp.markers)
    if (m.ev.ts < cmp.cut) model_stream.push_back(m);
  merge_order(model_stream);
  std::vector<StreamItem> rtl_cut;
  for (const StreamItem &s : rtl_stream)
    if (s.ev.ts < cmp.cut) rtl_cut.push_back(s);
  {
    size_t n = std::min(rtl_cut.size(), model_stream.size());
    size_t i = 0;
    while (i < n && rtl_cut[i] == model_stream[i]) i++;
    if (i < n || rtl_cut.size() != model_stream.size()) {
      fail("merged stream differs at item " + std::to_string(i) + " of " + std::to_string(rtl_cut.size()) +
           " (model " + std::to_string(model_stream.size()) + ")");
      for (size_t k = i > 2 ? i - 2 : 0; k < i + 3; k++)
        std::printf("      %5zu  rtl %-60s model %s\n", k, k < rtl_cut.size() ? describe(rtl_cut[k]).c_str() : "-",
                    k < model_stream.size() ? describe(model_stream[k]).c_str() : "-");
    }
  }

  // clusters
  Coincidence coincidence(cmp.registers.coincidence());
  std::vector<Cluster> clusters;
  for (const StreamItem &s : model_stream) coincidence.push(s, clusters);
  coincidence.advance(cmp.cut, clusters);
  {
    uint64_t settled = cmp.cut > (uint64_t(4096) << 4) ? cmp.cut - (uint64_t(4096) << 4) : 0;
    std::vector<Cluster> rtl, model;
    for (const Cluster &c : rtl_clusters)
      if (c.ts < settled) rtl.push_back(c);
    for (const Cluster &c : clusters)
      if (c.ts < settled) model.push_back(c);
    size_t n = std::min(rtl.size(), model.size());
    size_t i = 0;
    while (i < n && rtl[i] == model[i]) i++;
    if (i < n || rtl.size() != model.size()) {
      fail("clusters differ at " + std::to_string(i) + " of " + std::to_string(rtl.size()) + " (model " +
           std::to_string(model.size()) + ")");
      for (size_t k = i > 2 ? i - 2 : 0; k < i + 3; k++)
        std::printf("      %5zu  rtl %-60s model %s\n", k, k < rtl.size() ? describe(rtl[k]).c_str() : "-",
                    k < model.size() ? describe(model[k]).c_str() : "-");
    }
    std::printf("info  %zu clusters compared\n", rtl.size());
  }

  // list words or pixel records, each run in its own mode
  std::vector<uint64_t> expected;
  auto mapping_run = [&](int run) {
    if (run_modes.empty()) return cmp.registers.mapping();
    return run >= 0 && size_t(run) < run_modes.size() && run_modes[size_t(run)] == 'M';
  };
  auto takes_set = [](const Cluster &c) {
    return c.marker && (c.source == kMarkStart || c.source == kMarkBoundary || c.source == kMarkStop);
  };
  bool any_mapping = false;
  {
    // The model is given the latches in the order the banks saw them against the markers, so a
    // latch that found four sets waiting is lost in the model too. A latch and a marker in the
    // same cycle count as latch first, because the queue frees its entry one cycle after the marker.
    // Only the markers of mapping runs reach the banks and take sets.
    std::vector<std::array<CounterSet, kChannels>> sets;
    int run = -1;
    size_t index = 0;
    for (const StreamItem &m : cmp.markers) {
      if (m.source != kMarkStart && m.source != kMarkBoundary && m.source != kMarkStop) continue;
      if (m.source == kMarkStart) run++;
      if (mapping_run(run) && index < cmp.latches.size()) sets.push_back(cmp.latches[index].second);
      index++;
    }

    PixelBuilder pixels;
    pixels.set_rois(cmp.registers.rois());
    ListPacker packer;
    size_t next = 0;
    size_t taken = 0;
    size_t overall = 0;
    run = -1;
    try {
      for (const Cluster &c : clusters) {
        if (c.marker && c.source == kMarkStart) run++;
        if (!mapping_run(run)) {
          if (takes_set(c)) overall++;
          packer.push(c, expected);
          continue;
        }
        any_mapping = true;
        if (takes_set(c)) {
          if (overall < rtl_set_marker_times.size())
            while (next < sets.size() && next < rtl_latch_times.size() &&
                   rtl_latch_times[next] <= rtl_set_marker_times[overall])
              pixels.latch(sets[next++]);
          if (next <= taken) {
            if (next >= sets.size()) throw std::runtime_error("marker without a counter set");
            pixels.latch(sets[next++]);
          }
          taken++;
          overall++;
        }
        pixels.push(c, expected);
      }
    } catch (const std::exception &e) {
      fail(std::string("pixel builder: ") + e.what());
    }
    if (any_mapping)
      std::printf("info  model pixel records %" PRIu64 ", merged advances %" PRIu64 ", lost latches %" PRIu64 "\n",
                  pixels.records(), pixels.merged_advances(), pixels.lost_latches());
    // every counter latch of the rtl belongs to a marker that reaches the banks
    if (complete && rtl_latch_times.size() != taken)
      fail(std::to_string(rtl_latch_times.size()) + " counter latches for " + std::to_string(taken) +
           " START, BOUNDARY and STOP markers of mapping runs");
  }
  std::vector<uint64_t> received = host_words();
  if (!archived_stream.empty()) {
    // ring restarted: the old stream is a prefix of the model's words, the new
    // one opens with a GAP word and then continues the model's words exactly
    std::vector<uint64_t> old_words = to_words(archived_stream);
    size_t i = 0;
    while (i < old_words.size() && i < expected.size() && old_words[i] == expected[i]) i++;
    if (i < old_words.size())
      fail("stream before the ring restart differs at word " + std::to_string(i) + ": rtl " + hex(old_words[i]) +
           " model " + (i < expected.size() ? hex(expected[i]) : std::string("-")));
    std::printf("info  %zu words before the ring restart compared\n", old_words.size());
    if (received.empty() || (received[0] >> 60) != kWordGap) {
      fail("the restarted ring does not open with a GAP word");
      return int(failures.size() - failures_before);
    }
    size_t resume = 1;
    while (resume < received.size() && (received[resume] >> 60) == kWordGap) resume++;
    // the packer restates the time after a GAP word
    if (resume < received.size() && (received[resume] >> 60) == kWordTime) resume++;
    if (resume + 1 >= received.size()) {
      fail("no words after the GAP word");
      return int(failures.size() - failures_before);
    }
    size_t found = expected.size();
    for (size_t j = old_words.size(); j + 1 < expected.size(); j++)
      if (expected[j] == received[resume] && expected[j + 1] == received[resume + 1]) {
        found = j;
        break;
      }
    if (found == expected.size()) {
      fail("words after the GAP word " + hex(received[resume]) + " " + hex(received[resume + 1]) +
           " not found in the model stream");
      return int(failures.size() - failures_before);
    }
    std::printf("info  ring restart: %zu model words not in the stream, GAP word %s\n", found - old_words.size(),
                hex(received[0]).c_str());
    received.erase(received.begin(), received.begin() + resume);
    expected.erase(expected.begin(), expected.begin() + found);
  } else if (from_start > 0) {
    size_t first = start_word(received, from_start);
    std::printf("info  host stream compared from START word %d at word %zu\n", from_start, first);
    received.erase(received.begin(), received.begin() + first);
  }
  if (skip_words > 0) {
    std::printf("info  host stream compared from word %zu\n", skip_words);
    received.erase(received.begin(), received.begin() + long(std::min(skip_words, received.size())));
  }
  if (gaps_allowed) {
    compare_with_gaps(received, expected, complete);
    return int(failures.size() - failures_before);
  }
  {
    size_t n = std::min(received.size(), expected.size());
    size_t i = 0;
    while (i < n && received[i] == expected[i]) i++;
    if (i < n || (complete && received.size() != expected.size()) || received.size() > expected.size()) {
      fail("host stream differs at word " + std::to_string(i) + " of " + std::to_string(received.size()) +
           " (model " + std::to_string(expected.size()) + ")");
      for (size_t k = i > 2 ? i - 2 : 0; k < std::min(i + 3, std::max(received.size(), expected.size())); k++)
        std::printf("      %6zu  rtl %s  model %s\n", k, k < received.size() ? hex(received[k]).c_str() : "-",
                    k < expected.size() ? hex(expected[k]).c_str() : "-");
    }
    if (cmp.registers.mapping() && run_modes.empty() && i < n) {
      // field by field for the records that differ
      int shown = 0;
      for (size_t r = 0; r + kRecordWords <= n && shown < 24; r += kRecordWords) {
        PixelRecordView a(&received[r]), b(&expected[r]);
        if (a.w[1] != b.w[1] || a.w[2] != b.w[2] || a.w[3] != b.w[3]) {
          std::printf("      record %zu header: rtl %s %s %s, model %s %s %s\n", r / kRecordWords, hex(a.w[1]).c_str(),
                      hex(a.w[2]).c_str(), hex(a.w[3]).c_str(), hex(b.w[1]).c_str(), hex(b.w[2]).c_str(),
                      hex(b.w[3]).c_str());
          shown++;
        }
        for (unsigned c = 0; c < kChannels && shown < 24; c++) {
          unsigned bins = 0;
          for (unsigned k = 0; k < kBins; k++) bins += a.bin(c, k) != b.bin(c, k);
          if (a.real(c) != b.real(c) || a.live(c) != b.live(c) || a.input(c) != b.input(c) ||
              a.output(c) != b.output(c) || bins) {
            std::printf("      record %zu channel %2u: real %" PRIu64 "/%" PRIu64 " live %" PRIu64 "/%" PRIu64
                        " input %" PRIu64 "/%" PRIu64 " output %" PRIu64 "/%" PRIu64 " bins differing %u (rtl/model)\n",
                        r / kRecordWords, c, a.real(c), b.real(c), a.live(c), b.live(c), a.input(c), b.input(c),
                        a.output(c), b.output(c), bins);
            shown++;
          }
        }
      }
    }
    if (expect_list && cmp.registers.mapping()) fail("list words expected but the script selects mapping mode");
    if (expect_pixels && !cmp.registers.mapping()) fail("pixel records expected but the script selects list mode");
    std::printf("info  %zu stream words compared\n", received.size());
  }
  return int(failures.size() - failures_before);
}

extern "C" int failure_count() { return int(failures.size()); }

// protocol scenarios
namespace {

enum StepKind {
  kStepRing = 1,
  kStepTimeout,
  kStepAuto,
  kStepStart,
  kStepStop,
  kStepDrop,
  kStepAck,
  kStepResend,
  kStepWait,
  kStepUntilTaken,
  kStepUntilFill,
  kStepExpect,
  kStepCommand,
  kStepRelease,
  kStepReply,
};

enum Quantity { kBelow = 0, kAbove, kTaken, kFill };

struct Step {
  int kind = 0;
  long long a = 0, b = 0, c = 0, d = 0;
  int flag = 0;
  std::string text;
};

struct HeldCommand {
  uint32_t sequence;
  std::vector<host::RegisterOp> ops;
};

struct DataArrival {
  uint64_t offset;
  std::vector<uint8_t> data;
};

std::vector<Step> steps;
std::vector<uint64_t> pending_drops;
std::vector<HeldCommand> held_commands;
std::vector<DataArrival> arrivals;
long long below_count = 0;
long long above_count = 0;
size_t reply_cursor = 0;

long long parse_number(const std::string &text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("bad number '" + text + "'");
  return value;
}

Step parse_step(const std::vector<std::string> &w) {
  Step s;
  size_t n = w.size();
  const std::string &k = w[0];
  if (k == "ring" && n == 2) {
    s.kind = kStepRing;
    s.a = parse_number(w[1]);
  } else if (k == "timeout" && n == 2) {
    s.kind = kStepTimeout;
    s.a = parse_number(w[1]);
  } else if (k == "auto" && n == 2 && (w[1] == "on" || w[1] == "off")) {
    s.kind = kStepAuto;
    s.a = w[1] == "on";
  } else if (k == "start" && n == 1) {
    s.kind = kStepStart;
  } else if (k == "stop" && n == 1) {
    s.kind = kStepStop;
  } else if (k == "release" && n == 1) {
    s.kind = kStepRelease;
  } else if (k == "drop" && n == 2) {
    s.kind = kStepDrop;
    s.a = parse_number(w[1]);
  } else if ((k == "ack" || k == "resend") && (n == 2 || (n == 3 && w[2] == "lost"))) {
    s.kind = k == "ack" ? kStepAck : kStepResend;
    s.a = parse_number(w[1]);
    s.flag = n == 3;
  } else if (k == "wait" && n == 2) {
    s.kind = kStepWait;
    s.a = parse_number(w[1]);
  } else if (k == "until" && (n == 3 || n == 4) && (w[1] == "taken" || w[1] == "fill")) {
    s.kind = w[1] == "taken" ? kStepUntilTaken : kStepUntilFill;
    s.a = parse_number(w[2]);
    s.b = n == 4 ? parse_number(w[3]) : 20000;
  } else if (k == "expect" && n == 4) {
    s.kind = kStepExpect;
    if (w[1] == "below") s.a = kBelow;
    else if (w[1] == "above") s.a = kAbove;
    else if (w[1] == "taken") s.a = kTaken;
    else if (w[1] == "fill") s.a = kFill;
    else throw std::runtime_error("unknown quantity '" + w[1] + "'");
    if (w[2] == "=") s.b = 0;
    else if (w[2] == "<=") s.b = 1;
    else if (w[2] == ">=") s.b = 2;
    else throw std::runtime_error("unknown comparison '" + w[2] + "'");
    s.c = parse_number(w[3]);
  } else if (k == "command" && n >= 4) {
    s.kind = kStepCommand;
    s.flag = w[n - 1] == "held";
    size_t end = s.flag ? n - 1 : n;
    s.a = parse_number(w[1]);
    if (w[2] == "write" && end == 5) {
      s.b = 1;
      s.c = parse_number(w[3]);
      s.d = parse_number(w[4]);
    } else if (w[2] == "read" && end == 4) {
      s.b = 0;
      s.c = parse_number(w[3]);
    } else {
      throw std::runtime_error("command needs 'write ADDRESS DATA' or 'read ADDRESS'");
    }
  } else if (k == "reply" && n == 4) {
    s.kind = kStepReply;
    s.a = parse_number(w[1]);
    s.b = parse_number(w[2]);
    s.c = parse_number(w[3]);
  } else {
    throw std::runtime_error("unknown step");
  }
  return s;
}

}  // namespace

extern "C" int scenario_load(const char *path) {
  steps.clear();
  std::ifstream in(path);
  if (!in) {
    fail(std::string("cannot open scenario ") + path);
    return -1;
  }
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    std::istringstream stream(line);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word) words.push_back(word);
    if (words.empty() || words[0][0] == '#') {
      if (number == 1) std::printf("info  scenario: %s\n", line.c_str());
      continue;
    }
    try {
      Step s = parse_step(words);
      s.text = line;
      steps.push_back(s);
    } catch (const std::exception &e) {
      fail(std::string(path) + ":" + std::to_string(number) + ": " + e.what() + " in '" + line + "'");
      return -1;
    }
  }
  if (steps.empty()) {
    fail(std::string("scenario ") + path + " has no steps");
    return -1;
  }

  // every arrival is kept for the final check, and drops are applied by offset
  gaps_allowed = true;
  host_model->data_observer = [](uint64_t offset, const uint8_t *data, size_t length) {
    auto drop = std::find(pending_drops.begin(), pending_drops.end(), offset);
    if (drop != pending_drops.end()) {
      pending_drops.erase(drop);
      host_model->drop_data = 1;
    } else if (offset < host_model->expected()) {
      below_count++;
    } else if (offset > host_model->expected()) {
      above_count++;
    }
    arrivals.push_back({offset, std::vector<uint8_t>(data, data + length)});
  };
  return int(steps.size());
}

extern "C" void scenario_step(int index, int *kind, long long *a, long long *b, long long *c, long long *d,
                              int *flag) {
  const Step &s = steps[size_t(index)];
  *kind = s.kind;
  *a = s.a;
  *b = s.b;
  *c = s.c;
  *d = s.d;
  *flag = s.flag;
}

extern "C" const char *scenario_text(int index) { return steps[size_t(index)].text.c_str(); }

extern "C" void scenario_drop(long long offset) { pending_drops.push_back(uint64_t(offset)); }

extern "C" void scenario_ack(long long offset, int lost) {
  if (lost) host_model->acks_sent++;
  else host_model->send_ack(uint64_t(offset));
}

extern "C" void scenario_resend(long long offset, int lost) {
  if (lost) host_model->resends_sent++;
  else host_model->send_resend(uint64_t(offset));
}

extern "C" long long scenario_count(int quantity) {
  if (quantity == kBelow) return below_count;
  if (quantity == kAbove) return above_count;
  return (long long)host_model->expected();
}

extern "C" void scenario_command(int sequence, int write, int address, int data, int held) {
  std::vector<host::RegisterOp> ops{{write != 0, uint16_t(address), uint32_t(data)}};
  if (held) held_commands.push_back({uint32_t(sequence), ops});
  else host_model->send_command(uint32_t(sequence), ops);
}

extern "C" int scenario_release() {
  int count = int(held_commands.size());
  for (const HeldCommand &h : held_commands) host_model->send_command(h.sequence, h.ops);
  held_commands.clear();
  return count;
}

// next reply to a scenario command, numbers from 0x80000000 up
extern "C" int scenario_next_reply(int *sequence, int *status, int *data, int *results) {
  while (reply_cursor < host_model->replies.size()) {
    const host::Reply &r = host_model->replies[reply_cursor++];
    if (r.sequence < 0x80000000u) continue;
    *sequence = int(r.sequence);
    *results = int(r.results.size());
    *status = r.results.empty() ? -1 : r.results[0].status;
    *data = r.results.empty() ? 0 : int(r.results[0].data);
    return 1;
  }
  return 0;
}

// every data packet that arrived, dropped ones too, equals the final stream at its offset
extern "C" int scenario_check_arrivals() {
  const host::Bytes &reference = host_model->stream;
  size_t bad = 0;
  for (const DataArrival &p : arrivals) {
    bool same = p.offset + p.data.size() <= reference.size() &&
                std::equal(p.data.begin(), p.data.end(), reference.begin() + long(p.offset));
    if (!same && bad++ < 5)
      std::printf("      packet at offset %" PRIu64 " of %zu bytes differs from the stream of %zu bytes\n", p.offset,
                  p.data.size(), reference.size());
  }
  std::printf("info  %zu data packets compared at their offsets, %lld below and %lld above the taken offset\n",
              arrivals.size(), below_count, above_count);
  return int(bad);
}

extern "C" int scenario_arrivals() { return int(arrivals.size()); }

// The upgrade tool runs as a child process and talks to the bench through two pipes, on its file
// descriptors 3 and 4. Its datagrams go to the device through the host model, and the register
// replies that the host model receives go back to it. Its waits run in simulated time.
namespace {

struct ToolBridge {
  pid_t pid = -1;
  int to_tool = -1;
  int from_tool = -1;
  std::string partial;
  bool waiting = false;
  bool pausing = false;
  double deadline_ns = 0.0;
  size_t reply_cursor = 0;
  std::vector<host::Bytes> sent;
  int drop_at = 0;
  int exit_status = -1;
};

ToolBridge tool;
std::vector<uint8_t> tool_image;

void tool_say(const std::string &line) {
  std::string text = line + "\n";
  if (write(tool.to_tool, text.data(), text.size()) != ssize_t(text.size()))
    fail("the upgrade tool stopped reading its pipe");
}

void tool_finish() {
  if (tool.from_tool >= 0) close(tool.from_tool);
  if (tool.to_tool >= 0) close(tool.to_tool);
  tool.from_tool = tool.to_tool = -1;
  int status = 0;
  if (tool.pid > 0 && waitpid(tool.pid, &status, 0) == tool.pid)
    tool.exit_status = WIFEXITED(status) ? WEXITSTATUS(status) : 128;
  tool.pid = -1;
}

}  // namespace

// an image of whole and partial pages, the third page blank
extern "C" int tool_write_image(const char *path, int bytes) {
  tool_image.clear();
  for (int k = 0; k < bytes; k++)
    tool_image.push_back(k / 256 == 2 ? 0xFF : uint8_t((k * 151 + k / 256 * 29 + 7) & 0xFF));
  std::ofstream out(path, std::ios::binary);
  out.write(reinterpret_cast<const char *>(tool_image.data()), std::streamsize(tool_image.size()));
  return out ? int(tool_image.size()) : -1;
}

extern "C" int tool_image_byte(int index) { return index < int(tool_image.size()) ? tool_image[size_t(index)] : -1; }

// start the tool; the datagram numbered drop_at (from 1) is lost on its way to the device
extern "C" int tool_start(const char *command, int drop_at) {
  int to_child[2];
  int from_child[2];
  if (pipe2(to_child, O_CLOEXEC) != 0 || pipe2(from_child, O_CLOEXEC) != 0) return -1;
  signal(SIGPIPE, SIG_IGN);
  posix_spawn_file_actions_t actions;
  posix_spawn_file_actions_init(&actions);
  posix_spawn_file_actions_adddup2(&actions, to_child[0], 3);
  posix_spawn_file_actions_adddup2(&actions, from_child[1], 4);
  std::string text = command;
  char *argv[] = {const_cast<char *>("/bin/sh"), const_cast<char *>("-c"), text.data(), nullptr};
  extern char **environ;
  int spawned = posix_spawn(&tool.pid, "/bin/sh", &actions, nullptr, argv, environ);
  posix_spawn_file_actions_destroy(&actions);
  close(to_child[0]);
  close(from_child[1]);
  if (spawned != 0) return -1;
  tool.to_tool = to_child[1];
  tool.from_tool = from_child[0];
  fcntl(tool.from_tool, F_SETFL, O_NONBLOCK);
  tool.partial.clear();
  tool.waiting = tool.pausing = false;
  tool.sent.clear();
  tool.drop_at = drop_at;
  tool.exit_status = -1;
  tool.reply_cursor = host_model->replies.size();
  std::printf("info  tool: %s\n", command);
  return 0;
}

// 0 running, 1 a power cycle is asked for, 2 the tool has ended
extern "C" int tool_poll(double now_ns) {
  if (tool.from_tool < 0) return 2;
  char chunk[4096];
  for (;;) {
    ssize_t got = read(tool.from_tool, chunk, sizeof chunk);
    if (got > 0) {
      tool.partial.append(chunk, size_t(got));
      continue;
    }
    if (got == 0) {
      tool_finish();
      return 2;
    }
    break;
  }

  int result = 0;
  size_t end;
  while ((end = tool.partial.find('\n')) != std::string::npos) {
    std::string line = tool.partial.substr(0, end);
    tool.partial.erase(0, end + 1);
    std::istringstream words(line);
    std::string verb, argument;
    words >> verb >> argument;
    if (verb == "send") {
      host::Bytes payload;
      for (size_t i = 0; i + 1 < argument.size(); i += 2)
        payload.push_back(uint8_t(std::strtoul(argument.substr(i, 2).c_str(), nullptr, 16)));
      tool.sent.push_back(payload);
      if (int(tool.sent.size()) == tool.drop_at)
        std::printf("info  tool datagram %zu lost on the way to the device\n", tool.sent.size());
      else
        host_model->send_frame(host_model->udp_frame(host_model->config().host_port, 7700, payload));
    } else if (verb == "wait" || verb == "pause") {
      tool.deadline_ns = now_ns + 1000.0 * std::strtod(argument.c_str(), nullptr);
      tool.waiting = verb == "wait";
      tool.pausing = verb == "pause";
    } else if (verb == "cycle") {
      std::printf("info  tool: %s\n", line.c_str() + 6);
      result = 1;
    } else {
      fail("upgrade tool: unknown request '" + line + "'");
    }
  }

  if (tool.waiting && tool.reply_cursor < host_model->replies.size()) {
    const host::Bytes &payload = host_model->replies[tool.reply_cursor++].payload;
    std::string text = "reply ";
    for (uint8_t b : payload) {
      char digits[3];
      std::snprintf(digits, sizeof digits, "%02x", b);
      text += digits;
    }
    tool.waiting = false;
    tool_say(text);
  } else if (tool.waiting && now_ns >= tool.deadline_ns) {
    tool.waiting = false;
    tool_say("timeout");
  } else if (tool.pausing && now_ns >= tool.deadline_ns) {
    tool.pausing = false;
    tool_say("done");
  }
  return result;
}

// the board was power-cycled, and replies to the bench's own commands meanwhile are not the tool's
extern "C" void tool_cycled() {
  tool.reply_cursor = host_model->replies.size();
  tool_say("cycled");
}

extern "C" int tool_exit_status() { return tool.exit_status; }

extern "C" int tool_datagrams() { return int(tool.sent.size()); }

// the datagram after the lost one carries the same bytes
extern "C" int tool_resent_lost() {
  size_t lost = size_t(tool.drop_at);
  return lost >= 1 && lost < tool.sent.size() && tool.sent[lost - 1] == tool.sent[lost];
}
