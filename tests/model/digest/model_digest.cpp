// ============================================================================
// model_digest.cpp  Output digests of the model on Rayleigh profiles
// ============================================================================

#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "fce_model.h"
#include "stimulus_hash.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr uint32_t kFirstAccept    = 8;             // first switch accepted, start 16
constexpr uint32_t kSwitchInterval = 12;            // updates between the switches of a run
constexpr uint64_t kStimulusSeed   = 0x5EED0000D16E5701ull;
constexpr uint64_t kFnvOffset      = 0xCBF29CE484222325ull;
constexpr uint64_t kFnvPrime       = 0x100000001B3ull;
constexpr int      kStreams        = fce::kPorts + 1;    // y0 to y3, then H

const char* const kStreamNames[kStreams] = {"y0", "y1", "y2", "y3", "H"};

// ============================================================================
// Profile text
// ============================================================================

int64_t parse_integer(const std::string& text) {
  const bool negative = !text.empty() && text[0] == '-';
  size_t used = 0;
  const int64_t value = int64_t(std::stoull(text.substr(negative ? 1 : 0), &used, 0));
  if (used != text.size() - (negative ? 1 : 0)) throw std::invalid_argument(text);
  return negative ? -value : value;
}

// Rayleigh line kinds only. The los and lmat lines of release 1.1 are
// refused, because the release 1.0 model has no field for them.
fce::ProfileBank read_profile(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);

  fce::ProfileBank bank;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key)) continue;

    std::vector<std::string> token;
    for (std::string t; fields >> t;) token.push_back(t);
    const std::string where = path + ":" + std::to_string(number);
    auto in = [&](size_t index, int64_t lo, int64_t hi) {
      const int64_t v = parse_integer(token.at(index));
      if (v < lo || v > hi) throw std::runtime_error(where + ": " + token[index] + " out of range");
      return int(v);
    };

    try {
      if (key == "seed" && token.size() == 1) {
        fce::set_seed(bank, uint64_t(parse_integer(token[0])));
      } else if (key == "tap" && token.size() == 3) {
        const int l = in(0, 0, 5);
        fce::set_amplitude(bank, l, uint32_t(parse_integer(token[1])));
        fce::set_doppler(bank, l, fce::doppler_increment(std::stod(token[2])));
      } else if ((key == "rrx" || key == "rtx") && token.size() == 4) {
        const int r = in(0, 0, 3), c = in(1, 0, 3);
        const fce::Coef value{int32_t(parse_integer(token[2])), int32_t(parse_integer(token[3]))};
        if (key == "rrx") fce::set_rrx(bank, r, c, value);
        else              fce::set_rtx(bank, r, c, value);
      } else if (key == "output" && token.size() == 3) {
        const int j = in(0, 0, 3);
        fce::set_gain(bank, j, int32_t(parse_integer(token[1])));
        fce::set_noise_level(bank, j, uint32_t(parse_integer(token[2])));
      } else if (key == "delay" && token.size() == 8) {
        const int j = in(0, 0, 3), i = in(1, 0, 3);
        for (int l = 0; l < fce::kTaps; ++l) fce::set_delay(bank, j, i, l, uint32_t(parse_integer(token[size_t(2 + l)])));
      } else if (key == "word" && token.size() == 2) {
        bank.word[size_t(in(0, 0, 255))] = uint32_t(parse_integer(token[1]));
      } else if (key == "los" || key == "lmat") {
        throw std::runtime_error(where + ": " + key + " line in a profile for a Rayleigh digest");
      } else {
        throw std::runtime_error(where + ": line not understood");
      }
    } catch (const std::invalid_argument&) {
      throw std::runtime_error(where + ": not a number");
    } catch (const std::out_of_range&) {
      throw std::runtime_error(where + ": value out of range");
    }
  }
  return bank;
}

// ============================================================================
// Runs
// ============================================================================

void fnv(uint64_t* digest, uint32_t word) {
  for (int b = 0; b < 4; ++b) {
    *digest ^= (word >> (8 * b)) & 0xFF;
    *digest *= kFnvPrime;
  }
}

struct Digest {
  std::array<uint64_t, kStreams> value;
  std::array<uint64_t, kStreams> count{};
};

std::vector<std::string> split_run(const std::string& run) {
  std::vector<std::string> profiles;
  std::istringstream list(run);
  for (std::string p; std::getline(list, p, ',');) profiles.push_back(p);
  if (profiles.empty()) throw std::runtime_error("empty run");
  return profiles;
}

// The profiles of a run go live one after another, the first at boundary 16
// and each next one 12 updates later, alternating between banks 1 and 0. The
// inputs carry full-scale pseudo-random samples from sample 0 on.
Digest run_model(const std::string& tables, const std::string& run, uint64_t samples) {
  std::vector<fce::ProfileBank> profiles;
  for (const auto& path : split_run(run)) profiles.push_back(read_profile(path));

  fce::ChannelModel model(tables);
  Digest d;
  d.value.fill(kFnvOffset);
  const std::array<bool, fce::kPorts> valid{true, true, true, true};

  for (uint64_t n = 0; n < samples; ++n) {
    const bool boundary = n % fce::kSamplesPerUpdate == 0;
    const uint32_t k = uint32_t(n / fce::kSamplesPerUpdate);
    if (boundary && k >= kFirstAccept && (k - kFirstAccept) % kSwitchInterval == 0) {
      const size_t index = (k - kFirstAccept) / kSwitchInterval;
      if (index < profiles.size()) {
        model.write_bank(index % 2 == 0 ? 1 : 0, profiles[index]);
        model.accept_switch(k);
      }
    }

    std::array<fce::Sample, fce::kPorts> x{};
    for (int i = 0; i < fce::kPorts; ++i) {
      const uint64_t word = mix(kStimulusSeed ^ (uint64_t(i) << 56) ^ n);
      x[size_t(i)] = fce::Sample{int16_t(word >> 16), int16_t(word)};
    }
    const auto y = model.step(x, valid);
    for (int j = 0; j < fce::kPorts; ++j)
      fnv(&d.value[size_t(j)], (uint32_t(uint16_t(y[size_t(j)].i)) << 16) | uint16_t(y[size_t(j)].q));

    // H[k + 2] is computed in update k
    if (boundary) {
      const auto* h = model.matrix(k + 2);
      if (h)
        for (const auto& c : *h) {
          fnv(&d.value[fce::kPorts], uint32_t(c.re));
          fnv(&d.value[fce::kPorts], uint32_t(c.im));
        }
    }
  }

  for (int j = 0; j < fce::kPorts; ++j) d.count[size_t(j)] = model.output_saturations(j);
  d.count[fce::kPorts] = model.coef_saturations();
  return d;
}

// ============================================================================
// Digest file
// ============================================================================

struct Record {
  int line;
  std::string run;
  uint64_t samples;
  int stream;
  std::string digest;
  uint64_t count;
};

std::string hex(uint64_t value) {
  char text[17];
  std::snprintf(text, sizeof text, "%016" PRIx64, value);
  return text;
}

int write_file(const std::string& tables, const std::string& commit, uint64_t samples,
               const std::vector<std::string>& runs) {
  std::printf("# ============================================================================\n");
  std::printf("# rayleigh_digests.txt  Release 1.0 model digests of Rayleigh profiles\n");
  std::printf("# ============================================================================\n");
  std::printf("#\n");
  std::printf("# Generated file, do not edit. Written by tests/model/digest/model_digest.cpp\n");
  std::printf("# built against the model and tables of commit %s with\n", commit.c_str());
  std::printf("#\n");
  std::printf("#   make model-digest-release\n");
  std::printf("#\n");
  std::printf("# A run switches its profiles in one after another, the first at boundary %u\n",
              kFirstAccept + fce::kSwitchLead);
  std::printf("# and each next one %u updates later. Streams y0 to y3 are the output words\n", kSwitchInterval);
  std::printf("# (count: saturated samples), H the matrices of every update (count:\n");
  std::printf("# COEF_SATURATIONS), each as a 64-bit FNV-1a digest.\n");
  std::printf("#\n");
  std::printf("# %-56s %-8s %-6s %-16s %s\n", "run", "samples", "stream", "digest", "count");
  for (const auto& run : runs) {
    const Digest d = run_model(tables, run, samples);
    for (int s = 0; s < kStreams; ++s)
      std::printf("%-58s %-8" PRIu64 " %-6s %s %" PRIu64 "\n", run.c_str(), samples, kStreamNames[s],
                  hex(d.value[size_t(s)]).c_str(), d.count[size_t(s)]);
  }
  return 0;
}

std::vector<Record> read_file(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  std::vector<Record> records;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.find_first_not_of(" \t\r") == std::string::npos || line[0] == '#') continue;
    std::istringstream fields(line);
    Record r{number, "", 0, -1, "", 0};
    std::string samples, stream, count, extra;
    if (!(fields >> r.run >> samples >> stream >> r.digest >> count) || (fields >> extra))
      throw std::runtime_error(path + ":" + std::to_string(number) + ": cannot parse");
    for (int s = 0; s < kStreams; ++s)
      if (stream == kStreamNames[s]) r.stream = s;
    try {
      r.samples = uint64_t(parse_integer(samples));
      r.count = uint64_t(parse_integer(count));
    } catch (const std::exception&) {
      r.stream = -1;
    }
    if (r.stream < 0 || r.digest.size() != 16 || r.digest.find_first_not_of("0123456789abcdef") != std::string::npos)
      throw std::runtime_error(path + ":" + std::to_string(number) + ": cannot parse");
    records.push_back(r);
  }
  return records;
}

// Every stream of every run must be listed and match
int check_file(const std::string& tables, const std::string& path) {
  const auto records = read_file(path);
  if (records.empty()) {
    std::printf("model-digest: FAIL: no records in %s\n", path.c_str());
    return 1;
  }

  std::map<std::pair<std::string, uint64_t>, std::array<const Record*, kStreams>> runs;
  int failures = 0;
  for (const auto& r : records) {
    auto& slot = runs[{r.run, r.samples}][size_t(r.stream)];
    if (slot) {
      std::printf("model-digest: FAIL: line %d repeats %s %s\n", r.line, r.run.c_str(), kStreamNames[r.stream]);
      ++failures;
    }
    slot = &r;
  }

  int compared = 0;
  for (const auto& [key, streams] : runs) {
    const Digest d = run_model(tables, key.first, key.second);
    for (int s = 0; s < kStreams; ++s) {
      const Record* r = streams[size_t(s)];
      if (!r) {
        std::printf("model-digest: FAIL: %s has no %s record\n", key.first.c_str(), kStreamNames[s]);
        ++failures;
        continue;
      }
      ++compared;
      const std::string got = hex(d.value[size_t(s)]);
      if (got != r->digest || d.count[size_t(s)] != r->count) {
        std::printf("model-digest: FAIL: %s %s differs: digest %s count %" PRIu64 ", release 1.0 %s count %" PRIu64
                    "\n", key.first.c_str(), kStreamNames[s], got.c_str(), d.count[size_t(s)], r->digest.c_str(),
                    r->count);
        ++failures;
      }
    }
  }
  std::printf("model-digest: %d streams of %zu runs compared, %d failures\n", compared, runs.size(), failures);
  return failures ? 1 : 0;
}

void usage() {
  std::fprintf(stderr,
               "usage: model_digest --tables DIR --check FILE\n"
               "       model_digest --tables DIR --write COMMIT --samples N RUN...\n"
               "RUN is a profile file or a comma-separated list of them\n");
}

}  // namespace

int main(int argc, char** argv) {
  std::string tables, check, commit;
  uint64_t samples = 0;
  std::vector<std::string> runs;
  for (int a = 1; a < argc; ++a) {
    const std::string arg = argv[a];
    const bool more = a + 1 < argc;
    if (arg == "--tables" && more) tables = argv[++a];
    else if (arg == "--check" && more) check = argv[++a];
    else if (arg == "--write" && more) commit = argv[++a];
    else if (arg == "--samples" && more) samples = std::strtoull(argv[++a], nullptr, 10);
    else if (arg.rfind("--", 0) != 0) runs.push_back(arg);
    else {
      usage();
      return 2;
    }
  }

  try {
    if (!tables.empty() && !check.empty() && commit.empty() && runs.empty()) return check_file(tables, check);
    if (!tables.empty() && check.empty() && !commit.empty() && samples > 0 && !runs.empty())
      return write_file(tables, commit, samples, runs);
  } catch (const std::exception& e) {
    std::printf("model-digest: FAIL: %s\n", e.what());
    return 1;
  }
  usage();
  return 2;
}
