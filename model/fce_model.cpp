// ============================================================================
// fce_model.cpp  Bit-exact channel model
// ============================================================================

#include "fce_model.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <fstream>
#include <stdexcept>

namespace fce {

// ============================================================================
// Arithmetic operators
// ============================================================================

int64_t sat(int64_t x, int width, bool* clamped) {
  const int64_t high = (int64_t(1) << (width - 1)) - 1;
  const int64_t low = -(int64_t(1) << (width - 1));
  const int64_t y = std::min(std::max(x, low), high);
  if (clamped && y != x) *clamped = true;
  return y;
}

int32_t sign_extend(uint32_t word, int width) {
  const uint32_t mask = (width == 32) ? 0xFFFFFFFFu : ((1u << width) - 1);
  const uint32_t sign = 1u << (width - 1);
  const uint32_t value = word & mask;
  return int32_t(int64_t(value ^ sign) - int64_t(sign));
}

// ============================================================================
// Seeded generator
// ============================================================================

uint64_t xorshift64(uint64_t x) {
  x ^= x << 13;
  x ^= x >> 7;
  x ^= x << 17;
  return x;
}

uint64_t seed_or_c0(uint64_t seed) { return seed == 0 ? kSeedC0 : seed; }

uint64_t noise_seed(uint64_t seed, int output) {
  return seed_or_c0(seed ^ (kSeedC0 * uint64_t(output + 1)));
}

// ============================================================================
// Tables
// ============================================================================

namespace {

std::array<int32_t, kSineEntries> sine_words;
std::array<int32_t, kGaussEntries> gauss_words;
bool loaded = false;

std::vector<uint32_t> read_mem(const std::string& path, size_t entries, int bits) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);

  std::vector<uint32_t> words;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    const auto first = line.find_first_not_of(" \t\r");
    if (first == std::string::npos) continue;
    const auto last = line.find_last_not_of(" \t\r");
    const std::string text = line.substr(first, last - first + 1);
    if (text.compare(0, 2, "//") == 0) continue;

    const bool hex = !text.empty() && text.size() <= 8 &&
        std::all_of(text.begin(), text.end(), [](char ch) { return std::isxdigit(static_cast<unsigned char>(ch)); });
    if (!hex) throw std::runtime_error(path + ":" + std::to_string(number) + ": not a hex word: " + text);
    const unsigned long value = std::stoul(text, nullptr, 16);
    if (value >> bits) throw std::runtime_error(path + ":" + std::to_string(number) + ": word wider than " +
                                                std::to_string(bits) + " bits");
    words.push_back(uint32_t(value));
  }

  if (words.size() != entries)
    throw std::runtime_error(path + ": " + std::to_string(words.size()) + " words, expected " +
                             std::to_string(entries));
  return words;
}

void require_tables() {
  if (!loaded) throw std::logic_error("fce tables not loaded");
}

}  // namespace

void load_tables(const std::string& dir) {
  const auto sine = read_mem(dir + "/sine_quarter.mem", kSineEntries, 18);
  const auto normal = read_mem(dir + "/gauss_icdf.mem", kGaussEntries, 16);
  for (int i = 0; i < kSineEntries; ++i) sine_words[i] = sign_extend(sine[i], 18);
  for (int i = 0; i < kGaussEntries; ++i) gauss_words[i] = int32_t(normal[i]);
  loaded = true;
}

bool tables_loaded() { return loaded; }

const std::array<int32_t, kSineEntries>& sine_table() {
  require_tables();
  return sine_words;
}

const std::array<int32_t, kGaussEntries>& gauss_table() {
  require_tables();
  return gauss_words;
}

// ============================================================================
// Cosine and sine, Gaussian draw
// ============================================================================

CS cs(uint32_t phase) {
  require_tables();

  const uint32_t i = (phase + (1u << 19)) >> 20;
  const int32_t f = sign_extend(phase - (i << 20), 20);
  const uint32_t q = i >> 10;
  const uint32_t k = i & 1023;

  const int64_t near = sine_words[k];
  const int64_t far = sine_words[1024 - k];
  int64_t s0 = 0;
  int64_t c0 = 0;
  switch (q) {
    case 0: s0 = near;  c0 = far;   break;
    case 1: s0 = far;   c0 = -near; break;
    case 2: s0 = -near; c0 = -far;  break;
    default: s0 = -far; c0 = near;  break;
  }

  const int64_t e = rnd(int64_t(f >> 2) * kOffsetScale, 16);
  return CS{int32_t(c0 - rnd(e * s0, 27)), int32_t(s0 + rnd(e * c0, 27))};
}

int32_t gauss(uint32_t u) {
  require_tables();

  const uint32_t q = u & 0x7FFFFFFFu;
  const int zeros = (q == 0) ? 31 : __builtin_clz(q) - 1;
  const int e = std::min(zeros, 25);
  const uint32_t m = (e <= 24) ? (q >> (24 - e)) & 63 : q & 63;
  const int32_t w = gauss_words[64 * e + m];
  return (u >> 31) ? -w : w;
}

// ============================================================================
// Profile bank
// ============================================================================

Profile decode_profile(const ProfileBank& bank) {
  Profile p;
  const auto& w = bank.word;
  for (int l = 0; l < kTaps; ++l) {
    p.amplitude[l] = w[0x00 + l] & 0x3FFFF;
    p.doppler[l] = w[0x08 + l] & 0x3FFFFFF;
  }

  for (int r = 0; r < kPorts; ++r) {
    for (int c = 0; c < kPorts; ++c) {
      const int offset = 2 * (4 * r + c);
      p.rrx[r][c] = Coef{sign_extend(w[0x10 + offset], 18), sign_extend(w[0x11 + offset], 18)};
      p.rtx[r][c] = Coef{sign_extend(w[0x30 + offset], 18), sign_extend(w[0x31 + offset], 18)};
    }
  }

  for (int j = 0; j < kPorts; ++j) {
    p.gain[j] = sign_extend(w[0x50 + j], 18);
    p.noise_level[j] = w[0x54 + j] & 0x3FFFF;
  }
  p.seed = uint64_t(w[0x58]) | (uint64_t(w[0x59]) << 32);

  for (int j = 0; j < kPorts; ++j)
    for (int i = 0; i < kPorts; ++i)
      for (int l = 0; l < kTaps; ++l) p.delay[j][i][l] = w[0x80 + 8 * (4 * j + i) + l] & 0xFFF;

  // Line of sight
  for (int l = 0; l < kTaps; ++l) {
    p.los_increment[l] = sign_extend(w[kLosIncrementWord + l], 27);
    for (int r = 0; r < kPorts; ++r)
      for (int t = 0; t < kPorts; ++t) {
        const int address = kLosWord + 2 * los_index(l, r, t);
        p.los[l][r][t] = Coef{sign_extend(w[address], 18), sign_extend(w[address + 1], 18)};
      }
  }
  return p;
}

void set_amplitude(ProfileBank& bank, int l, uint32_t amplitude) { bank.word[0x00 + l] = amplitude & 0x3FFFF; }
void set_doppler(ProfileBank& bank, int l, uint32_t doppler) { bank.word[0x08 + l] = doppler & 0x3FFFFFF; }

void set_rrx(ProfileBank& bank, int r, int c, Coef value) {
  bank.word[0x10 + 2 * (4 * r + c)] = uint32_t(value.re) & 0x3FFFF;
  bank.word[0x11 + 2 * (4 * r + c)] = uint32_t(value.im) & 0x3FFFF;
}

void set_rtx(ProfileBank& bank, int r, int c, Coef value) {
  bank.word[0x30 + 2 * (4 * r + c)] = uint32_t(value.re) & 0x3FFFF;
  bank.word[0x31 + 2 * (4 * r + c)] = uint32_t(value.im) & 0x3FFFF;
}

void set_gain(ProfileBank& bank, int j, int32_t gain) { bank.word[0x50 + j] = uint32_t(gain) & 0x3FFFF; }
void set_noise_level(ProfileBank& bank, int j, uint32_t level) { bank.word[0x54 + j] = level & 0x3FFFF; }

void set_seed(ProfileBank& bank, uint64_t seed) {
  bank.word[0x58] = uint32_t(seed);
  bank.word[0x59] = uint32_t(seed >> 32);
}

void set_delay(ProfileBank& bank, int j, int i, int l, uint32_t delay) {
  bank.word[0x80 + 8 * (4 * j + i) + l] = delay & 0xFFF;
}

void set_los_increment(ProfileBank& bank, int l, int32_t increment) {
  bank.word[kLosIncrementWord + l] = uint32_t(increment) & 0x7FFFFFF;
}

void set_los(ProfileBank& bank, int l, int r, int t, Coef value) {
  const int address = kLosWord + 2 * los_index(l, r, t);
  bank.word[address] = uint32_t(value.re) & 0x3FFFF;
  bank.word[address + 1] = uint32_t(value.im) & 0x3FFFF;
}

uint32_t doppler_increment(double fd_hz) {
  return uint32_t(std::llround(fd_hz * 4294967296.0 / 100000.0));
}

int32_t los_increment(double f_los_hz) {
  return int32_t(std::llround(f_los_hz * 4294967296.0 / 100000.0));
}

// ============================================================================
// Oscillator preparation
// ============================================================================

std::vector<uint64_t> generator_draws(uint64_t seed, int count) {
  std::vector<uint64_t> draws(size_t(std::max(count, 0)));
  uint64_t state = seed_or_c0(seed);
  for (auto& draw : draws) {
    state = xorshift64(state);
    draw = state;
  }
  return draws;
}

std::array<uint32_t, kLosDraws> los_phases(uint64_t seed) {
  const auto draws = generator_draws(seed, kGeneratorDraws + kLosDraws);
  std::array<uint32_t, kLosDraws> psi{};
  for (int l = 0; l < kLosDraws; ++l) psi[l] = uint32_t(draws[kGeneratorDraws + l] >> 32);
  return psi;
}

std::vector<OscParam> prepare_oscillators(const ProfileBank& bank) {
  const Profile profile = decode_profile(bank);
  const auto draws = generator_draws(profile.seed);

  std::vector<OscParam> params(kOscillators);
  for (int g = 0; g < kGains; ++g) {
    const int64_t doppler = profile.doppler[g / 16];
    for (int m = 0; m < kSinusoids; ++m) {
      const uint64_t draw = draws[16 * g + m];
      const uint32_t phi = uint32_t(draw >> 32);
      const uint32_t theta = uint32_t(draw);
      const uint32_t alpha = (uint32_t(m) << 28) + (theta >> 4);
      const int64_t delta = rnd(doppler * cs(alpha).c, 16);
      const CS rotation = cs(uint32_t(delta));
      params[16 * g + m] = OscParam{uint32_t(delta), rotation.c, rotation.s, phi};
    }
  }
  return params;
}

// ============================================================================
// Line-of-sight arithmetic
// ============================================================================

Wide los_product(CS phasor, Coef los) {
  const int64_t c = phasor.c;
  const int64_t s = phasor.s;
  return Wide{c * los.re - s * los.im, c * los.im + s * los.re};
}

Coef tap_matrix_entry(uint32_t amplitude, Coef product_b, const Wide& los, uint64_t* clamps) {
  const int64_t a = amplitude;
  bool clamp_re = false;
  bool clamp_im = false;
  const Coef h{int32_t(sat(rnd(4 * a * product_b.re + rnd(los.re, 16) * 65536, 18), 17, &clamp_re)),
               int32_t(sat(rnd(4 * a * product_b.im + rnd(los.im, 16) * 65536, 18), 17, &clamp_im))};
  if (clamps) *clamps += clamp_re + clamp_im;
  return h;
}

// ============================================================================
// Coefficient engine
// ============================================================================

CoefEngine::CoefEngine() = default;

CoefEngine::CoefEngine(const ProfileBank& bank)
    : idle_(false),
      profile_(decode_profile(bank)),
      params_(prepare_oscillators(bank)),
      phase_(kOscillators),
      z_(kOscillators),
      psi_(los_phases(profile_.seed)) {
  start();
}

CS CoefEngine::los_phasor(int l) const { return cs(los_phase_[l]); }

void CoefEngine::continue_with(const ProfileBank& bank) {
  if (idle_) return;
  const Profile fields = decode_profile(bank);
  profile_.amplitude = fields.amplitude;
  profile_.rrx = fields.rrx;
  profile_.rtx = fields.rtx;
  profile_.los = fields.los;
}

void CoefEngine::start() {
  step_ = 0;
  if (idle_) return;
  los_phase_ = psi_;
  for (int o = 0; o < kOscillators; ++o) {
    phase_[o] = params_[o].phi;
    const CS anchor = cs(phase_[o]);
    z_[o] = Coef{anchor.c, anchor.s};
  }
}

void CoefEngine::advance() {
  ++step_;
  if (idle_) return;
  for (int l = 0; l < kTaps; ++l) los_phase_[l] += uint32_t(profile_.los_increment[l]);
  const uint32_t slot = step_ % kReanchorPeriod;
  for (int o = 0; o < kOscillators; ++o) {
    const OscParam& param = params_[o];
    phase_[o] += param.delta;

    if (uint32_t(o % kSinusoids) == slot) {
      const CS anchor = cs(phase_[o]);
      z_[o] = Coef{anchor.c, anchor.s};
      continue;
    }

    const int64_t zr = z_[o].re;
    const int64_t zi = z_[o].im;
    bool clamped = false;
    z_[o].re = int32_t(sat(rnd(zr * param.rr - zi * param.ri, 16), 18, &clamped));
    z_[o].im = int32_t(sat(rnd(zr * param.ri + zi * param.rr, 16), 18, &clamped));
    if (clamped) ++oscillator_clamps_;
  }
}

std::array<Coef, kGains> CoefEngine::compute_gains(uint64_t* clamps) const {
  std::array<Coef, kGains> gain{};
  if (idle_) return gain;
  for (int g = 0; g < kGains; ++g) {
    int64_t re = 0;
    int64_t im = 0;
    for (int m = 0; m < kSinusoids; ++m) {
      re += z_[16 * g + m].re;
      im += z_[16 * g + m].im;
    }
    bool clamp_re = false;
    bool clamp_im = false;
    gain[g] = Coef{int32_t(sat(rnd(re, 4), 18, &clamp_re)), int32_t(sat(rnd(im, 4), 18, &clamp_im))};
    *clamps += clamp_re + clamp_im;
  }
  return gain;
}

void CoefEngine::compute_products(int l, const std::array<Coef, kGains>& gain,
                                  std::array<std::array<Coef, kPorts>, kPorts>* a,
                                  std::array<std::array<Coef, kPorts>, kPorts>* b, uint64_t* clamps) const {
  auto complex_round = [clamps](int64_t re, int64_t im) {
    bool clamp_re = false;
    bool clamp_im = false;
    const Coef value{int32_t(sat(rnd(re, 16), 18, &clamp_re)), int32_t(sat(rnd(im, 16), 18, &clamp_im))};
    *clamps += clamp_re + clamp_im;
    return value;
  };

  // A = Rrx G_l
  for (int r = 0; r < kPorts; ++r) {
    for (int t = 0; t < kPorts; ++t) {
      int64_t re = 0;
      int64_t im = 0;
      for (int k = 0; k < kPorts; ++k) {
        const Coef x = profile_.rrx[r][k];
        const Coef y = gain[gain_index(l, k, t)];
        re += int64_t(x.re) * y.re - int64_t(x.im) * y.im;
        im += int64_t(x.re) * y.im + int64_t(x.im) * y.re;
      }
      (*a)[r][t] = complex_round(re, im);
    }
  }

  // B = A Rtx
  for (int r = 0; r < kPorts; ++r) {
    for (int t = 0; t < kPorts; ++t) {
      int64_t re = 0;
      int64_t im = 0;
      for (int k = 0; k < kPorts; ++k) {
        const Coef x = (*a)[r][k];
        const Coef y = profile_.rtx[k][t];
        re += int64_t(x.re) * y.re - int64_t(x.im) * y.im;
        im += int64_t(x.re) * y.im + int64_t(x.im) * y.re;
      }
      (*b)[r][t] = complex_round(re, im);
    }
  }
}

std::array<Coef, kGains> CoefEngine::gains() const {
  uint64_t clamps = 0;
  return compute_gains(&clamps);
}

std::array<std::array<Coef, kPorts>, kPorts> CoefEngine::product_a(int l) const {
  uint64_t clamps = 0;
  std::array<std::array<Coef, kPorts>, kPorts> a{};
  std::array<std::array<Coef, kPorts>, kPorts> b{};
  if (!idle_) compute_products(l, compute_gains(&clamps), &a, &b, &clamps);
  return a;
}

std::array<std::array<Coef, kPorts>, kPorts> CoefEngine::product_b(int l) const {
  uint64_t clamps = 0;
  std::array<std::array<Coef, kPorts>, kPorts> a{};
  std::array<std::array<Coef, kPorts>, kPorts> b{};
  if (!idle_) compute_products(l, compute_gains(&clamps), &a, &b, &clamps);
  return b;
}

std::array<Coef, kCoefficients> CoefEngine::matrices() {
  std::array<Coef, kCoefficients> h{};
  if (idle_) return h;

  uint64_t clamps = 0;
  const auto gain = compute_gains(&clamps);
  for (int l = 0; l < kTaps; ++l) {
    std::array<std::array<Coef, kPorts>, kPorts> a{};
    std::array<std::array<Coef, kPorts>, kPorts> b{};
    compute_products(l, gain, &a, &b, &clamps);

    // One rounding and one clamp for the diffuse and the LOS part together
    const CS phasor = los_phasor(l);
    for (int r = 0; r < kPorts; ++r)
      for (int t = 0; t < kPorts; ++t)
        h[coefficient_index(r, t, l)] = tap_matrix_entry(profile_.amplitude[l], b[r][t],
                                                         los_product(phasor, profile_.los[l][r][t]), &clamps);
  }
  saturations_ += clamps;
  return h;
}

// ============================================================================
// Coefficient sets and interpolation
// ============================================================================

int32_t slope(int32_t from, int32_t to) {
  return int32_t(rnd((int64_t(to) - from) * kSlopeConstant, 14));
}

CoefSet make_set(const std::array<Coef, kCoefficients>& from, const std::array<Coef, kCoefficients>& to) {
  CoefSet set;
  set.h = from;
  for (int e = 0; e < kCoefficients; ++e)
    set.slope[e] = Coef{slope(from[e].re, to[e].re), slope(from[e].im, to[e].im)};
  return set;
}

int32_t interpolate(int32_t h, int32_t slope_value, int t, bool* clamped) {
  return int32_t(sat(rnd((int64_t(h) << 10) + int64_t(t) * slope_value, 10), 17, clamped));
}

// ============================================================================
// Datapath arithmetic
// ============================================================================

Wide tap_product(Sample x, Coef h) {
  const int64_t a = x.i;
  const int64_t b = x.q;
  const int64_t c = h.re;
  const int64_t d = h.im;
  const int64_t k1 = c * (a + b);
  const int64_t k2 = a * (d - c);
  const int64_t k3 = b * (c + d);
  return Wide{k1 - k3, k1 + k2};
}

Coef tap_sum(const Wide& sum, bool* clamped) {
  return Coef{int32_t(sat(rnd(sum.re, 15), 18, clamped)), int32_t(sat(rnd(sum.im, 15), 18, clamped))};
}

Sample output_sample(int32_t gain, uint32_t level, Coef sum, Coef noise, bool* clamped) {
  const int64_t g = gain;
  const int64_t s = level;
  const int64_t i = sat(rnd(g * sum.re + s * noise.re, 13), 16, clamped);
  const int64_t q = sat(rnd(g * sum.im + s * noise.im, 13), 16, clamped);
  return Sample{int16_t(i), int16_t(q)};
}

Coef noise_value(uint64_t state) {
  return Coef{gauss(uint32_t(state >> 32)), gauss(uint32_t(state))};
}

// ============================================================================
// Channel model
// ============================================================================

ChannelModel::ChannelModel(const std::string& table_dir) {
  load_tables(table_dir);
  restart(0);
}

void ChannelModel::write_bank(int index, const ProfileBank& contents) {
  if (index < 0 || index > 1) throw std::out_of_range("bank index");
  banks_[index] = contents;
}

// Requests

void ChannelModel::check_request(uint32_t boundary) const {
  if (uint64_t(boundary) * kSamplesPerUpdate < n_)
    throw std::logic_error("request for boundary " + std::to_string(boundary) + " already stepped");
  if (!requests_.empty() && requests_.back().boundary > boundary)
    throw std::logic_error("requests out of boundary order");
}

void ChannelModel::restart(uint32_t boundary) {
  check_request(boundary);
  requests_.push_back(Request{boundary, true, false});
}

void ChannelModel::accept(uint32_t boundary, bool keep) {
  check_request(boundary);

  uint32_t busy_until = running_.valid ? running_.start : 0;
  for (const auto& request : requests_) busy_until = request.boundary + switch_lead(request.keep);
  if (boundary < busy_until)
    throw std::logic_error("switch accepted at boundary " + std::to_string(boundary) +
                           " while a profile start is outstanding");
  requests_.push_back(Request{boundary, false, keep});
}

void ChannelModel::accept_switch(uint32_t boundary) { accept(boundary, false); }

void ChannelModel::accept_continuing(uint32_t boundary) { accept(boundary, true); }

void ChannelModel::overrun(uint32_t boundary) {
  restart(boundary);
  held_boundary_ = boundary;
  ++overruns_;
}

void ChannelModel::datapath_reset() {
  n_ = 0;
  count_.fill(0);
  requests_.clear();
  running_ = Running{};
  update_count_ = 0;
  matrix_history_.clear();
  set_history_.clear();
  held_boundary_.reset();
  restart(0);
}

bool ChannelModel::restarting() const { return zero_last_; }

uint64_t ChannelModel::coef_saturations() const { return retired_saturations_ + engine_.saturations(); }

// History

void ChannelModel::record_matrix(uint32_t k, const std::array<Coef, kCoefficients>& h) {
  matrix_history_.emplace_back(k, h);
  if (matrix_history_.size() > 64) matrix_history_.pop_front();
}

void ChannelModel::record_set(uint32_t k, const CoefSet& set) {
  set_history_.emplace_back(k, set);
  if (set_history_.size() > 64) set_history_.pop_front();
}

const std::array<Coef, kCoefficients>* ChannelModel::matrix(uint32_t k) const {
  for (auto it = matrix_history_.rbegin(); it != matrix_history_.rend(); ++it)
    if (it->first == k) return &it->second;
  return nullptr;
}

const CoefSet* ChannelModel::set(uint32_t k) const {
  for (auto it = set_history_.rbegin(); it != set_history_.rend(); ++it)
    if (it->first == k) return &it->second;
  return nullptr;
}

// Boundary k

void ChannelModel::boundary(uint32_t k) {
  ++update_count_;

  // Profile start
  if (running_.valid && running_.start == k) {
    active_bank_ = running_.bank;
    live_ = running_.profile;
    if (!running_.keep)
      for (int j = 0; j < kPorts; ++j) noise_state_[j] = noise_seed(live_.seed, j);
    started_ = true;
    running_.valid = false;
  }

  // Accepted requests, PREPARE or the continuation load in update k
  while (!requests_.empty() && requests_.front().boundary == k) {
    const Request request = requests_.front();
    requests_.pop_front();

    running_ = Running{};
    running_.valid = true;
    running_.keep = request.keep;
    running_.start = k + switch_lead(request.keep);
    running_.bank = request.restart ? active_bank_ : 1 - active_bank_;
    running_.contents = banks_[running_.bank];
    running_.profile = decode_profile(running_.contents);
    if (!request.keep) next_engine_ = CoefEngine(running_.contents);
    profile_start_ = running_.start;
    if (request.restart) zero_until_ = running_.start;
  }

  // Set k goes live, or set k-1 is reused when set k missed its boundary
  if (held_boundary_ && *held_boundary_ == k) {
    record_set(k, current_);
    held_boundary_.reset();
  } else {
    const CoefSet* live_set = set(k);
    current_ = live_set ? *live_set : CoefSet{};
  }

  coefficient_update(k);
}

void ChannelModel::coefficient_update(uint32_t k) {
  const bool changeover = running_.valid && k + 2 == running_.start;
  if (changeover && !running_.keep) {
    // SWITCH: the engines change over, set S-1 continues the slope of set S-2
    retired_saturations_ += engine_.saturations();
    engine_ = next_engine_;
    engine_.start();
    const auto h = engine_.matrices();

    CoefSet bridge;
    bridge.h = kept_;
    bridge.slope = current_.slope;
    record_set(k + 1, bridge);
    record_matrix(k + 2, h);
    kept_ = h;
    return;
  }

  if (!engine_.idle()) engine_.advance();
  if (changeover) engine_.continue_with(running_.contents);
  const auto h = engine_.matrices();
  record_set(k + 1, make_set(kept_, h));
  record_matrix(k + 2, h);
  kept_ = h;
}

// One sample

std::array<Sample, kPorts> ChannelModel::step(const std::array<Sample, kPorts>& x,
                                              const std::array<bool, kPorts>& valid) {
  const uint32_t k = uint32_t(n_ / kSamplesPerUpdate);
  const int t = int(n_ % kSamplesPerUpdate);
  if (t == 0) boundary(k);

  const bool zero = !started_ || k < zero_until_;
  zero_last_ = zero;

  // Input gating
  std::array<Sample, kPorts> written{};
  for (int i = 0; i < kPorts; ++i) {
    count_[i] = valid[i] ? std::min<uint32_t>(count_[i] + 1, kCountMax) : 0;
    written[i] = valid[i] ? x[i] : Sample{0, 0};
  }

  // Interpolators
  for (int e = 0; e < kCoefficients; ++e) {
    bool clamped = false;
    h_[e].re = interpolate(current_.h[e].re, current_.slope[e].re, t, &clamped);
    h_[e].im = interpolate(current_.h[e].im, current_.slope[e].im, t, &clamped);
    if (clamped && !zero) ++interpolator_clamps_;
  }

  // Noise generators
  std::array<Coef, kPorts> noise{};
  for (int j = 0; j < kPorts; ++j) {
    noise_state_[j] = xorshift64(noise_state_[j]);
    noise[j] = noise_value(noise_state_[j]);
  }

  // Taps, gain and noise
  std::array<Sample, kPorts> y{};
  const size_t slot = size_t(n_ % kDelayDepth);
  for (int j = 0; j < kPorts; ++j) {
    Wide acc{0, 0};
    for (int i = 0; i < kPorts; ++i) {
      for (int l = 0; l < kTaps; ++l) {
        const uint32_t d = live_.delay[j][i][l];
        if (d > uint32_t(kDelayDepth) || count_[i] <= d) continue;
        const Sample sample = (d == 0) ? written[i] : line_[i][(slot + kDelayDepth - d) % kDelayDepth];
        const Wide product = tap_product(sample, h_[coefficient_index(j, i, l)]);
        acc.re += product.re;
        acc.im += product.im;
      }
    }

    if (zero) {
      sum_[j] = Coef{0, 0};
      noise_[j] = Coef{0, 0};
      continue;
    }

    sum_[j] = tap_sum(acc);
    noise_[j] = noise[j];
    bool clamped = false;
    y[j] = output_sample(live_.gain[j], live_.noise_level[j], sum_[j], noise_[j], &clamped);
    if (clamped) ++output_saturations_[j];
  }

  // Delay line write, last in the sample
  for (int i = 0; i < kPorts; ++i) line_[i][slot] = written[i];

  ++n_;
  return y;
}

}  // namespace fce
