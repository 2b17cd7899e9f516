// ============================================================================
// reference.h  Specification arithmetic written out for the tests
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "fce_model.h"

namespace ref {

using fce::Coef;
using fce::ProfileBank;
using fce::Sample;

using Matrix = std::array<Coef, 96>;     // e = 24 j + 6 i + l
using Square = std::array<std::array<Coef, 4>, 4>;

// ----------------------------------------------------------------------------
// Operators
// ----------------------------------------------------------------------------

int64_t rnd(int64_t x, int s);
int64_t sat(int64_t x, int width, uint64_t* clamps = nullptr);

// ----------------------------------------------------------------------------
// Generator
// ----------------------------------------------------------------------------

uint64_t xorshift(uint64_t x);
uint64_t seeded(uint64_t seed);
uint64_t noise_seed(uint64_t seed, int output);
std::vector<uint64_t> draws(uint64_t seed);
uint32_t los_phase(uint64_t seed, int l);      // psi_l, upper half of draw 1536 + l

// ----------------------------------------------------------------------------
// Tables in use
// ----------------------------------------------------------------------------

fce::CS cs(uint32_t phase);
int gauss_cell(uint32_t q);
int32_t gauss(uint32_t u);
Coef noise(uint64_t state);

// ----------------------------------------------------------------------------
// Profile fields
// ----------------------------------------------------------------------------

struct Fields {
  std::array<int64_t, 6> amplitude{};
  std::array<int64_t, 6> doppler{};
  Square rrx{};
  Square rtx{};
  std::array<int64_t, 4> gain{};
  std::array<int64_t, 4> level{};
  uint64_t seed = 0;
  int64_t delay[4][4][6] = {};        // [j][i][l]
  std::array<int64_t, 6> los_increment{};
  std::array<Square, 6> los{};        // [l][r][t]
};

Fields decode(const ProfileBank& bank);

// ----------------------------------------------------------------------------
// Oscillators and coefficients
// ----------------------------------------------------------------------------

struct Oscillator { uint32_t delta; int32_t rr, ri; uint32_t phi; };

std::vector<Oscillator> prepare(const ProfileBank& bank);

Coef rotate(Coef z, int32_t rr, int32_t ri, uint64_t* clamps = nullptr);

class Engine {
 public:
  explicit Engine(const ProfileBank& bank);
  void advance();

  uint32_t step = 0;
  Fields fields;
  std::vector<Oscillator> oscillator;
  std::vector<uint32_t> phase;
  std::vector<Coef> z;
  std::array<uint32_t, 6> los_phase{};
};

std::array<Coef, 96> gains(const std::vector<Coef>& z, uint64_t* clamps = nullptr);
void correlate(const Fields& fields, const std::array<Coef, 96>& gain, int l, Square* a, Square* b,
               uint64_t* clamps = nullptr);
// Release 1.0 formula, H = sat17(rnd(a B, 16)), no LOS term
Matrix matrices(const Fields& fields, const std::vector<Coef>& z, uint64_t* clamps = nullptr);

// H = sat17(rnd(4 a B + 2^16 rnd(e L, 16), 18)) with e = cs(p_l)
Matrix los_matrices(const Fields& fields, const std::vector<Coef>& z, const std::array<uint32_t, 6>& los_phase,
                    uint64_t* clamps = nullptr);

int32_t slope(int32_t from, int32_t to);
int32_t interpolate(int32_t h, int32_t slope, int t, bool* clamped = nullptr);

// ----------------------------------------------------------------------------
// Channel
// ----------------------------------------------------------------------------

// One profile run. start is its boundary S, zero_from the first boundary of
// zero outputs before it (zero_from == start for a switch). A kept segment
// continues the oscillators and noise of the last segment that is not kept,
// and takes a_l, Rrx, Rtx, L, gains, levels and delays from its own bank.
struct Segment {
  ProfileBank bank;
  uint32_t start;
  uint32_t zero_from;
  bool keep = false;
};

class Channel {
 public:
  explicit Channel(const std::vector<Segment>& segments);

  std::array<Sample, 4> step(const std::array<Sample, 4>& x, const std::array<bool, 4>& valid);

  const Matrix& matrix(size_t segment, uint32_t k);
  fce::CoefSet set(uint32_t k);
  int live(uint32_t k) const;

  uint64_t n = 0;
  bool zero = true;
  bool sum_clamped = false;
  Matrix h{};
  std::array<Coef, 4> sum{};
  std::array<Coef, 4> noise{};
  std::array<uint32_t, 4> count{};
  std::array<uint64_t, 4> saturations{};

 private:
  std::vector<Segment> segment_;
  std::vector<Fields> fields_;
  std::vector<Engine> engine_;
  std::vector<std::vector<Matrix>> history_;
  std::vector<uint32_t> origin_;      // start of the segment whose oscillators run
  std::array<std::vector<Sample>, 4> line_;
  std::array<uint64_t, 4> state_{};
  int64_t set_boundary_ = -1;
  fce::CoefSet set_{};
};

}  // namespace ref
