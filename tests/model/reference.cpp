// ============================================================================
// reference.cpp  Specification arithmetic written out for the tests
// ============================================================================

#include "reference.h"

#include <stdexcept>

namespace ref {

// ----------------------------------------------------------------------------
// Operators
// ----------------------------------------------------------------------------

int64_t rnd(int64_t x, int s) {
  int64_t half = int64_t(1) << (s - 1);
  int64_t sum = x + half;
  int64_t divisor = int64_t(1) << s;
  int64_t quotient = sum / divisor;
  if (sum % divisor != 0 && sum < 0) --quotient;
  return quotient;
}

int64_t sat(int64_t x, int width, uint64_t* clamps) {
  int64_t high = (int64_t(1) << (width - 1)) - 1;
  int64_t low = -(int64_t(1) << (width - 1));
  int64_t y = x > high ? high : (x < low ? low : x);
  if (y != x && clamps) ++*clamps;
  return y;
}

// ----------------------------------------------------------------------------
// Generator
// ----------------------------------------------------------------------------

uint64_t xorshift(uint64_t x) {
  x ^= x << 13;
  x ^= x >> 7;
  x ^= x << 17;
  return x;
}

uint64_t seeded(uint64_t seed) { return seed == 0 ? 0x9E3779B97F4A7C15ull : seed; }

uint64_t noise_seed(uint64_t seed, int output) {
  return seeded(seed ^ (0x9E3779B97F4A7C15ull * uint64_t(output + 1)));
}

std::vector<uint64_t> draws(uint64_t seed) {
  std::vector<uint64_t> out;
  uint64_t x = seeded(seed);
  for (int d = 0; d < 1536; ++d) {
    x = xorshift(x);
    out.push_back(x);
  }
  return out;
}

uint32_t los_phase(uint64_t seed, int l) {
  uint64_t x = seeded(seed);
  for (int d = 0; d <= 1536 + l; ++d) x = xorshift(x);
  return uint32_t(x >> 32);
}

// ----------------------------------------------------------------------------
// Cosine and sine
// ----------------------------------------------------------------------------

fce::CS cs(uint32_t phase) {
  const auto& table = fce::sine_table();
  uint32_t i = (phase + (uint32_t(1) << 19)) >> 20;
  int64_t f = int32_t(phase - (i << 20));
  uint32_t q = i >> 10;
  uint32_t k = i & 1023;

  int64_t s0 = 0;
  int64_t c0 = 0;
  switch (q) {
    case 0: s0 = table[k];         c0 = table[1024 - k];  break;
    case 1: s0 = table[1024 - k];  c0 = -table[k];        break;
    case 2: s0 = -table[k];        c0 = -table[1024 - k]; break;
    default: s0 = -table[1024 - k]; c0 = table[k];        break;
  }

  // f >>> 2 on a negative value floors
  int64_t quarter = f >= 0 ? f / 4 : -((-f + 3) / 4);
  int64_t e = rnd(quarter * 51472, 16);
  fce::CS out;
  out.c = int32_t(c0 - rnd(e * s0, 27));
  out.s = int32_t(s0 + rnd(e * c0, 27));
  return out;
}

// ----------------------------------------------------------------------------
// Gaussian draw
// ----------------------------------------------------------------------------

int gauss_cell(uint32_t q) {
  int leading = 31;
  for (int bit = 30; bit >= 0; --bit) {
    if ((q >> bit) & 1) {
      leading = 30 - bit;
      break;
    }
  }
  int e = leading > 25 ? 25 : leading;
  uint32_t m = e <= 24 ? (q >> (24 - e)) % 64 : q % 64;
  return 64 * e + int(m);
}

int32_t gauss(uint32_t u) {
  int32_t w = fce::gauss_table()[gauss_cell(u & 0x7FFFFFFFu)];
  return (u >> 31) ? -w : w;
}

Coef noise(uint64_t state) {
  return Coef{gauss(uint32_t(state >> 32)), gauss(uint32_t(state))};
}

// ----------------------------------------------------------------------------
// Profile fields
// ----------------------------------------------------------------------------

namespace {

int64_t signed18(uint32_t word) {
  int64_t v = word & 0x3FFFF;
  return v >= 0x20000 ? v - 0x40000 : v;
}

Coef complex18(const ProfileBank& bank, int address) {
  return Coef{int32_t(signed18(bank.word[address])), int32_t(signed18(bank.word[address + 1]))};
}

}  // namespace

Fields decode(const ProfileBank& bank) {
  Fields f;
  for (int l = 0; l < 6; ++l) {
    f.amplitude[l] = bank.word[0x00 + l] & 0x3FFFF;
    f.doppler[l] = bank.word[0x08 + l] & 0x3FFFFFF;
  }
  for (int r = 0; r < 4; ++r) {
    for (int c = 0; c < 4; ++c) {
      f.rrx[r][c] = complex18(bank, 0x10 + 2 * (4 * r + c));
      f.rtx[r][c] = complex18(bank, 0x30 + 2 * (4 * r + c));
    }
  }
  for (int j = 0; j < 4; ++j) {
    f.gain[j] = signed18(bank.word[0x50 + j]);
    f.level[j] = bank.word[0x54 + j] & 0x3FFFF;
  }
  f.seed = uint64_t(bank.word[0x58]) | (uint64_t(bank.word[0x59]) << 32);
  for (int j = 0; j < 4; ++j)
    for (int i = 0; i < 4; ++i)
      for (int l = 0; l < 6; ++l) f.delay[j][i][l] = bank.word[0x80 + 8 * (4 * j + i) + l] & 0xFFF;

  // Phi_l is 27 bits signed, L_l[r][t] at 0x100 + 2 (16 l + 4 r + t)
  for (int l = 0; l < 6; ++l) {
    int64_t v = bank.word[0x60 + l] & 0x7FFFFFF;
    f.los_increment[l] = v >= 0x4000000 ? v - 0x8000000 : v;
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t) f.los[l][r][t] = complex18(bank, 0x100 + 2 * (16 * l + 4 * r + t));
  }
  return f;
}

// ----------------------------------------------------------------------------
// Oscillators
// ----------------------------------------------------------------------------

std::vector<Oscillator> prepare(const ProfileBank& bank) {
  Fields f = decode(bank);
  std::vector<uint64_t> d = draws(f.seed);
  std::vector<Oscillator> out;
  for (int g = 0; g < 96; ++g) {
    for (int m = 0; m < 16; ++m) {
      uint32_t theta = uint32_t(d[16 * g + m]);
      uint32_t alpha = (uint32_t(m) << 28) + (theta >> 4);
      int64_t ca = cs(alpha).c;
      int64_t delta = rnd(f.doppler[g / 16] * ca, 16);
      uint32_t wrapped = uint32_t(delta);
      fce::CS r = cs(wrapped);
      out.push_back(Oscillator{wrapped, r.c, r.s, uint32_t(d[16 * g + m] >> 32)});
    }
  }
  return out;
}

Coef rotate(Coef z, int32_t rr, int32_t ri, uint64_t* clamps) {
  int64_t re = int64_t(z.re) * rr - int64_t(z.im) * ri;
  int64_t im = int64_t(z.re) * ri + int64_t(z.im) * rr;
  return Coef{int32_t(sat(rnd(re, 16), 18, clamps)), int32_t(sat(rnd(im, 16), 18, clamps))};
}

Engine::Engine(const ProfileBank& bank) : fields(decode(bank)), oscillator(prepare(bank)) {
  for (int l = 0; l < 6; ++l) los_phase[l] = ref::los_phase(fields.seed, l);
  for (const auto& o : oscillator) {
    phase.push_back(o.phi);
    fce::CS anchor = cs(o.phi);
    z.push_back(Coef{anchor.c, anchor.s});
  }
}

void Engine::advance() {
  ++step;
  for (int l = 0; l < 6; ++l) los_phase[l] = uint32_t(los_phase[l] + uint64_t(fields.los_increment[l]));
  for (size_t o = 0; o < oscillator.size(); ++o) {
    phase[o] += oscillator[o].delta;
    if (step % 16 == o % 16) {
      fce::CS anchor = cs(phase[o]);
      z[o] = Coef{anchor.c, anchor.s};
    } else {
      z[o] = rotate(z[o], oscillator[o].rr, oscillator[o].ri);
    }
  }
}

// ----------------------------------------------------------------------------
// Gains and correlation product
// ----------------------------------------------------------------------------

std::array<Coef, 96> gains(const std::vector<Coef>& z, uint64_t* clamps) {
  std::array<Coef, 96> out{};
  for (int g = 0; g < 96; ++g) {
    int64_t re = 0;
    int64_t im = 0;
    for (int m = 0; m < 16; ++m) {
      re += z[16 * g + m].re;
      im += z[16 * g + m].im;
    }
    out[g] = Coef{int32_t(sat(rnd(re, 4), 18, clamps)), int32_t(sat(rnd(im, 4), 18, clamps))};
  }
  return out;
}

namespace {

Square multiply(const Square& left, const Square& right, uint64_t* clamps) {
  Square out{};
  for (int r = 0; r < 4; ++r) {
    for (int t = 0; t < 4; ++t) {
      int64_t re = 0;
      int64_t im = 0;
      for (int k = 0; k < 4; ++k) {
        const Coef& a = left[r][k];
        const Coef& b = right[k][t];
        re += int64_t(a.re) * b.re - int64_t(a.im) * b.im;
        im += int64_t(a.re) * b.im + int64_t(a.im) * b.re;
      }
      out[r][t] = Coef{int32_t(sat(rnd(re, 16), 18, clamps)), int32_t(sat(rnd(im, 16), 18, clamps))};
    }
  }
  return out;
}

}  // namespace

void correlate(const Fields& fields, const std::array<Coef, 96>& gain, int l, Square* a, Square* b,
               uint64_t* clamps) {
  Square g{};
  for (int r = 0; r < 4; ++r)
    for (int t = 0; t < 4; ++t) g[r][t] = gain[16 * l + 4 * r + t];
  *a = multiply(fields.rrx, g, clamps);
  *b = multiply(*a, fields.rtx, clamps);
}

Matrix matrices(const Fields& fields, const std::vector<Coef>& z, uint64_t* clamps) {
  std::array<Coef, 96> gain = gains(z, clamps);
  Matrix h{};
  for (int l = 0; l < 6; ++l) {
    Square a{};
    Square b{};
    correlate(fields, gain, l, &a, &b, clamps);
    for (int r = 0; r < 4; ++r) {
      for (int t = 0; t < 4; ++t) {
        int64_t amplitude = fields.amplitude[l];
        h[24 * r + 6 * t + l] = Coef{int32_t(sat(rnd(amplitude * b[r][t].re, 16), 17, clamps)),
                                     int32_t(sat(rnd(amplitude * b[r][t].im, 16), 17, clamps))};
      }
    }
  }
  return h;
}

Matrix los_matrices(const Fields& fields, const std::vector<Coef>& z, const std::array<uint32_t, 6>& los_phase,
                    uint64_t* clamps) {
  std::array<Coef, 96> gain = gains(z, clamps);
  Matrix h{};
  for (int l = 0; l < 6; ++l) {
    Square a{};
    Square b{};
    correlate(fields, gain, l, &a, &b, clamps);
    fce::CS e = cs(los_phase[l]);
    for (int r = 0; r < 4; ++r) {
      for (int t = 0; t < 4; ++t) {
        // 2^-16 a times 2^-14 B is 2^-30, so 4 a B shares the weight 2^-32 of
        // e L, which is rounded to 2^-16 first
        const Coef& los = fields.los[l][r][t];
        const int64_t los_re = rnd(int64_t(e.c) * los.re - int64_t(e.s) * los.im, 16);
        const int64_t los_im = rnd(int64_t(e.c) * los.im + int64_t(e.s) * los.re, 16);
        int64_t re = 4 * fields.amplitude[l] * b[r][t].re + los_re * 65536;
        int64_t im = 4 * fields.amplitude[l] * b[r][t].im + los_im * 65536;
        h[24 * r + 6 * t + l] = Coef{int32_t(sat(rnd(re, 18), 17, clamps)), int32_t(sat(rnd(im, 18), 17, clamps))};
      }
    }
  }
  return h;
}

// ----------------------------------------------------------------------------
// Coefficient sets
// ----------------------------------------------------------------------------

int32_t slope(int32_t from, int32_t to) { return int32_t(rnd((int64_t(to) - from) * 67109, 14)); }

int32_t interpolate(int32_t h, int32_t slope, int t, bool* clamped) {
  uint64_t clamps = 0;
  int64_t v = sat(rnd(int64_t(h) * 1024 + int64_t(t) * slope, 10), 17, &clamps);
  if (clamped) *clamped = clamps != 0;
  return int32_t(v);
}

// ----------------------------------------------------------------------------
// Channel
// ----------------------------------------------------------------------------

Channel::Channel(const std::vector<Segment>& segments) : segment_(segments) {
  size_t base = 0;
  for (size_t s = 0; s < segment_.size(); ++s) {
    if (!segment_[s].keep) base = s;
    if (segment_[s].keep && s == 0) throw std::logic_error("reference keeps no earlier segment");
    fields_.push_back(decode(segment_[s].bank));
    engine_.emplace_back(segment_[base].bank);
    history_.emplace_back();
    origin_.push_back(segment_[base].start);
  }
}

int Channel::live(uint32_t k) const {
  int found = -1;
  for (size_t s = 0; s < segment_.size(); ++s)
    if (segment_[s].start <= k) found = int(s);
  return found;
}

const Matrix& Channel::matrix(size_t segment, uint32_t k) {
  if (k < origin_[segment]) throw std::logic_error("reference matrix before its start");
  uint32_t step = k - origin_[segment];
  auto& history = history_[segment];
  Engine& engine = engine_[segment];
  while (history.size() <= step) {
    if (!history.empty()) engine.advance();
    history.push_back(los_matrices(fields_[segment], engine.z, engine.los_phase));
  }
  return history[step];
}

fce::CoefSet Channel::set(uint32_t k) {
  int s = live(k);
  if (s < 0) throw std::logic_error("reference set before the first start");
  fce::CoefSet out;
  const bool next = size_t(s + 1) < segment_.size() && k + 1 == segment_[s + 1].start;
  const bool handover = next && !segment_[s + 1].keep && segment_[s + 1].zero_from == segment_[s + 1].start;
  const bool kept = next && segment_[s + 1].keep;
  if (handover && k < segment_[s].start + 1) throw std::logic_error("reference switch too close");
  // copies, because a later step can grow the history
  Matrix other = handover ? matrix(s, k - 1) : kept ? matrix(s + 1, k + 1) : matrix(s, k + 1);
  Matrix now = matrix(s, k);
  for (int e = 0; e < 96; ++e) {
    out.h[e] = now[e];
    if (handover) {
      out.slope[e] = Coef{slope(other[e].re, now[e].re), slope(other[e].im, now[e].im)};
    } else {
      out.slope[e] = Coef{slope(now[e].re, other[e].re), slope(now[e].im, other[e].im)};
    }
  }
  return out;
}

std::array<Sample, 4> Channel::step(const std::array<Sample, 4>& x, const std::array<bool, 4>& valid) {
  uint32_t k = uint32_t(n / 250);
  int t = int(n % 250);

  // Delay lines and counts
  for (int i = 0; i < 4; ++i) {
    line_[i].push_back(valid[i] ? x[i] : Sample{0, 0});
    count[i] = valid[i] ? (count[i] + 1 > 2049 ? 2049 : count[i] + 1) : 0;
  }

  // Noise generators
  for (const auto& s : segment_) {
    if (n == uint64_t(s.start) * 250 && !s.keep) {
      for (int j = 0; j < 4; ++j) state_[j] = noise_seed(decode(s.bank).seed, j);
    }
  }
  int s = live(k);
  for (int j = 0; j < 4; ++j) {
    if (s >= 0) state_[j] = xorshift(state_[j]);
  }

  zero = s < 0;
  for (const auto& seg : segment_)
    if (seg.zero_from <= k && k < seg.start) zero = true;

  std::array<Sample, 4> y{};
  sum_clamped = false;
  if (zero) {
    sum = {};
    noise = {};
    h = {};
    ++n;
    return y;
  }

  if (set_boundary_ != int64_t(k)) {
    set_ = set(k);
    set_boundary_ = k;
  }
  for (int e = 0; e < 96; ++e) {
    h[e] = Coef{interpolate(set_.h[e].re, set_.slope[e].re, t), interpolate(set_.h[e].im, set_.slope[e].im, t)};
  }

  const Fields& f = fields_[s];
  for (int j = 0; j < 4; ++j) {
    int64_t re = 0;
    int64_t im = 0;
    for (int i = 0; i < 4; ++i) {
      for (int l = 0; l < 6; ++l) {
        int64_t d = f.delay[j][i][l];
        if (!(count[i] > d)) continue;
        const Sample& xs = line_[i][n - d];
        const Coef& c = h[24 * j + 6 * i + l];
        re += int64_t(c.re) * xs.i - int64_t(c.im) * xs.q;
        im += int64_t(c.re) * xs.q + int64_t(c.im) * xs.i;
      }
    }
    uint64_t sum_clamps = 0;
    sum[j] = Coef{int32_t(sat(rnd(re, 15), 18, &sum_clamps)), int32_t(sat(rnd(im, 15), 18, &sum_clamps))};
    if (sum_clamps) sum_clamped = true;

    noise[j] = ref::noise(state_[j]);
    uint64_t clamps = 0;
    int64_t yi = sat(rnd(f.gain[j] * sum[j].re + f.level[j] * noise[j].re, 13), 16, &clamps);
    int64_t yq = sat(rnd(f.gain[j] * sum[j].im + f.level[j] * noise[j].im, 13), 16, &clamps);
    if (clamps) ++saturations[j];
    y[j] = Sample{int16_t(yi), int16_t(yq)};
  }
  ++n;
  return y;
}

}  // namespace ref
