// ============================================================================
// profile_model.cpp  Built profiles read and run by the model
// ============================================================================

#include "fce_model.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr double kGainScale    = 16384.0;
constexpr double kEnvelopeStep = 0.005;
constexpr int    kEnvelopeBins = 900;

// Limits of the model's own Rician run, kept unchanged
constexpr double kTolKsRice = 0.010;
constexpr double kTolPower  = 0.01;

// ============================================================================
// Profile text
// ============================================================================

bool parse_integer(const std::string& text, int64_t* value) {
  try {
    const bool negative = !text.empty() && text[0] == '-';
    size_t used = 0;
    *value = int64_t(std::stoull(text.substr(negative ? 1 : 0), &used, 0));
    if (negative) *value = -*value;
    return used == text.size() - (negative ? 1 : 0);
  } catch (const std::exception&) {
    return false;
  }
}

bool parse_real(const std::string& text, double* value) {
  try {
    size_t used = 0;
    *value = std::stod(text, &used);
    return used == text.size();
  } catch (const std::exception&) {
    return false;
  }
}

// The line kinds of the profile text files, as the top-level testbench reads
// them. Any other line is refused with its number.
fce::ProfileBank read_profile(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);

  fce::ProfileBank bank;
  std::string line;
  int number = 0;
  int groups = 0;
  while (std::getline(file, line)) {
    ++number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key)) continue;

    std::vector<std::string> token;
    for (std::string t; fields >> t;) token.push_back(t);
    std::vector<int64_t> value(token.size(), 0);
    double hertz = 0;
    bool good = true;
    for (size_t n = 0; n < token.size(); ++n) {
      const bool real = (key == "tap" && n == 2) || (key == "los" && n == 1);
      good = good && (real ? parse_real(token[n], &hertz) : parse_integer(token[n], &value[n]));
    }

    auto in = [&](size_t n, int64_t lo, int64_t hi) { return value[n] >= lo && value[n] <= hi; };
    const size_t count = token.size();
    if (good && key == "seed" && count == 1) {
      fce::set_seed(bank, uint64_t(value[0]));
    } else if (good && key == "tap" && count == 3 && in(0, 0, 5) && in(1, 0, 0x3FFFF)) {
      fce::set_amplitude(bank, int(value[0]), uint32_t(value[1]));
      fce::set_doppler(bank, int(value[0]), fce::doppler_increment(hertz));
    } else if (good && (key == "rrx" || key == "rtx") && count == 4 && in(0, 0, 3) && in(1, 0, 3) &&
               in(2, -131072, 131071) && in(3, -131072, 131071)) {
      const fce::Coef c{int32_t(value[2]), int32_t(value[3])};
      if (key == "rrx") fce::set_rrx(bank, int(value[0]), int(value[1]), c);
      else              fce::set_rtx(bank, int(value[0]), int(value[1]), c);
    } else if (good && key == "output" && count == 3 && in(0, 0, 3) && in(1, -131072, 131071) &&
               in(2, 0, 0x3FFFF)) {
      fce::set_gain(bank, int(value[0]), int32_t(value[1]));
      fce::set_noise_level(bank, int(value[0]), uint32_t(value[2]));
    } else if (good && key == "delay" && count == 8 && in(0, 0, 3) && in(1, 0, 3)) {
      for (int l = 0; l < fce::kTaps; ++l) {
        if (!in(size_t(2 + l), 0, 0xFFF)) good = false;
        fce::set_delay(bank, int(value[0]), int(value[1]), l, uint32_t(value[size_t(2 + l)]));
      }
    } else if (good && key == "los" && count == 2 && in(0, 0, 5) && std::fabs(hertz) <= 1000.0) {
      fce::set_los_increment(bank, int(value[0]), fce::los_increment(hertz));
    } else if (good && key == "lmat" && count == 5 && in(0, 0, 5) && in(1, 0, 3) && in(2, 0, 3) &&
               in(3, -131072, 131071) && in(4, -131072, 131071)) {
      fce::set_los(bank, int(value[0]), int(value[1]), int(value[2]), fce::Coef{int32_t(value[3]), int32_t(value[4])});
    } else if (good && key == "word" && count == 2 && in(0, 0, fce::kProfileWords - 1) && in(1, 0, 0xFFFFFFFF)) {
      bank.word[size_t(value[0])] = uint32_t(value[1]);
    } else {
      good = false;
    }
    if (!good) throw std::runtime_error(path + ":" + std::to_string(number) + ": line not understood");
    ++groups;
  }
  if (groups == 0) throw std::runtime_error(path + ": no field lines");
  return bank;
}

// ============================================================================
// Words
// ============================================================================

// The bank as the model holds it, one address and word per line
int print_words(const std::string& path) {
  const fce::ProfileBank bank = read_profile(path);
  for (int w = 0; w < fce::kProfileWords; ++w) std::printf("0x%03x 0x%08x\n", w, bank.word[size_t(w)]);
  return 0;
}

// ============================================================================
// Envelope statistics
// ============================================================================

struct TapTarget {
  int tap;
  double k;
  double power;
};

struct SeedResult {
  std::vector<std::vector<uint64_t>> envelope;        // [target][bin]
  std::vector<double> power;                          // E |H|^2 / P
  uint64_t samples = 0;
  uint64_t clamps = 0;
};

// Rice CDF for unit mean power and K-factor k, Simpson integration of the
// density, as the model's own statistics program forms it
std::vector<double> rice_cdf(const std::vector<double>& radius, double k) {
  const double nu = std::sqrt(k / (k + 1));
  const double sigma2 = 0.5 / (k + 1);
  auto density = [&](double r) {
    const double x = r * nu / sigma2;
    const double scaled = (x < 500) ? std::cyl_bessel_i(0.0, x) * std::exp(-x) : 1 / std::sqrt(2 * M_PI * x);
    return r / sigma2 * std::exp(-(r - nu) * (r - nu) / (2 * sigma2)) * scaled;
  };
  std::vector<double> cdf(radius.size());
  double total = 0, last = 0;
  for (size_t n = 0; n < radius.size(); ++n) {
    const double a = last, b = radius[n];
    const int parts = 16;
    const double h = (b - a) / parts;
    double sum = density(a) + density(b);
    for (int p = 1; p < parts; ++p) sum += density(a + p * h) * (p % 2 ? 4 : 2);
    total += sum * h / 3;
    cdf[n] = std::min(1.0, total);
    last = b;
  }
  return cdf;
}

// Every one of the 16 entries of a target tap, normalized by the tap's
// power per port pair, goes into one envelope histogram
SeedResult run_seed(const fce::ProfileBank& base, uint64_t seed, int updates, const std::vector<TapTarget>& targets) {
  fce::ProfileBank bank = base;
  fce::set_seed(bank, seed);
  fce::CoefEngine engine(bank);
  SeedResult result;
  result.envelope.assign(targets.size(), std::vector<uint64_t>(kEnvelopeBins + 1, 0));
  result.power.assign(targets.size(), 0.0);

  for (int k = 0; k < updates; ++k) {
    if (k > 0) engine.advance();
    const auto h = engine.matrices();
    for (size_t n = 0; n < targets.size(); ++n) {
      const double scale = 1.0 / (kGainScale * std::sqrt(targets[n].power));
      for (int r = 0; r < fce::kPorts; ++r)
        for (int t = 0; t < fce::kPorts; ++t) {
          const fce::Coef c = h[size_t(fce::coefficient_index(r, t, targets[n].tap))];
          const double square = (double(c.re) * c.re + double(c.im) * c.im) * scale * scale;
          ++result.envelope[n][size_t(std::min(int(std::sqrt(square) / kEnvelopeStep), kEnvelopeBins))];
          result.power[n] += square;
        }
    }
    ++result.samples;
  }
  for (auto& p : result.power) p /= double(result.samples) * 16;
  result.clamps = engine.saturations();
  return result;
}

int run_stats(const std::string& path, const std::vector<TapTarget>& targets, int seeds, int updates, int threads,
              const std::string& table) {
  const auto start = std::chrono::steady_clock::now();
  const fce::ProfileBank bank = read_profile(path);
  const uint64_t seed_base = fce::decode_profile(bank).seed;

  std::vector<SeedResult> results(static_cast<size_t>(seeds));
  std::atomic<int> next{0};
  auto worker = [&]() {
    for (int s = next++; s < seeds; s = next++)
      results[size_t(s)] = run_seed(bank, seed_base + uint64_t(s), updates, targets);
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto& thread : pool) thread.join();

  std::vector<double> grid;
  for (int n = 1; n <= kEnvelopeBins; ++n) grid.push_back(n * kEnvelopeStep);

  std::printf("profile %s: %d seeds from 0x%016llx, %d updates each, 16 entries per tap\n", path.c_str(), seeds,
              static_cast<unsigned long long>(seed_base), updates);
  uint64_t clamps = 0;
  for (const auto& r : results) clamps += r.clamps;
  int misses = 0;
  auto check = [&](const char* name, int tap, double value, double limit) {
    const bool pass = std::isfinite(value) && value <= limit;
    misses += !pass;
    std::printf("  tap %d %-32s %10.6f  limit %8.4f  %s\n", tap, name, value, limit, pass ? "pass" : "MISS");
  };

  std::ofstream csv;
  if (!table.empty()) {
    csv.open(table);
    csv << "tap,r,model_cdf,rice_cdf\n";
  }
  for (size_t n = 0; n < targets.size(); ++n) {
    const auto rice = rice_cdf(grid, targets[n].k);
    double ks = 0, at = 0, power = 0;
    std::vector<double> cdf(grid.size(), 0.0);
    for (const auto& r : results) {
      uint64_t cumulative = 0;
      for (size_t b = 0; b < grid.size(); ++b) {
        cumulative += r.envelope[n][b];
        cdf[b] += double(cumulative) / double(r.samples * 16) / seeds;
      }
      power += r.power[n] / seeds;
    }
    for (size_t b = 0; b < grid.size(); ++b) {
      if (std::fabs(cdf[b] - rice[b]) > ks) {
        ks = std::fabs(cdf[b] - rice[b]);
        at = grid[b];
      }
      if (csv && b % 4 == 0) csv << targets[n].tap << ',' << grid[b] << ',' << cdf[b] << ',' << rice[b] << '\n';
    }
    std::printf(" tap %d: K = %g, power per pair %.6g, E|H|^2 / P = %.5f, largest CDF distance at r = %.3f\n",
                targets[n].tap, targets[n].k, targets[n].power, power, at);
    check("KS distance to Rice", targets[n].tap, ks, kTolKsRice);
    check("|E|H|^2 / P - 1|", targets[n].tap, std::fabs(power - 1), kTolPower);
  }
  std::printf("coefficient clamps %llu\n", static_cast<unsigned long long>(clamps));
  if (clamps) ++misses;
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("misses %d, wall time %.0f s\n", misses, seconds);
  return misses ? 1 : 0;
}

void usage() {
  std::fprintf(stderr,
               "usage: profile_model --words PROFILE\n"
               "       profile_model --tables DIR --stats PROFILE --tap L K P [--tap ...] [--seeds N]\n"
               "                     [--updates N] [--threads N] [--table CSV]\n");
}

}  // namespace

int main(int argc, char** argv) {
  std::string tables, words, stats, table;
  std::vector<TapTarget> targets;
  int seeds = 40, updates = 1 << 17, threads = 1;
  try {
    for (int a = 1; a < argc; ++a) {
      const std::string arg = argv[a];
      auto value = [&]() -> std::string {
        if (a + 1 >= argc) throw std::invalid_argument("missing value for " + arg);
        return argv[++a];
      };
      if (arg == "--tables") tables = value();
      else if (arg == "--words") words = value();
      else if (arg == "--stats") stats = value();
      else if (arg == "--table") table = value();
      else if (arg == "--seeds") seeds = std::stoi(value());
      else if (arg == "--updates") updates = std::stoi(value());
      else if (arg == "--threads") threads = std::stoi(value());
      else if (arg == "--tap") {
        TapTarget t{std::stoi(value()), 0, 0};
        t.k = std::stod(value());
        t.power = std::stod(value());
        if (t.tap < 0 || t.tap >= fce::kTaps || t.k < 0 || !(t.power > 0)) throw std::invalid_argument("bad --tap");
        targets.push_back(t);
      } else {
        usage();
        return 2;
      }
    }
    if (!words.empty() && stats.empty()) return print_words(words);
    if (!stats.empty() && words.empty() && !tables.empty() && !targets.empty() && seeds > 0 && updates > 0 &&
        threads > 0) {
      fce::load_tables(tables);
      return run_stats(stats, targets, seeds, updates, threads, table);
    }
  } catch (const std::exception& error) {
    std::printf("profile_model: FAIL: %s\n", error.what());
    return 1;
  }
  usage();
  return 2;
}
