// ============================================================================
// fce_model.h  Bit-exact channel model interface
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <optional>
#include <string>
#include <utility>
#include <vector>

namespace fce {

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

constexpr int      kPorts           = 4;
constexpr int      kTaps            = 6;
constexpr int      kGains           = 96;      // g = 16 l + 4 r + t
constexpr int      kCoefficients    = 96;      // e = 24 j + 6 i + l
constexpr int      kSinusoids       = 16;      // M
constexpr int      kOscillators     = 1536;    // o = 16 g + m
constexpr int      kReanchorPeriod  = 16;      // K
constexpr int      kSamplesPerUpdate = 250;
constexpr int      kDelayDepth      = 2048;
constexpr int      kCountMax        = 2049;
constexpr int      kSwitchLead      = 8;       // P, plain switch
constexpr int      kKeepLead        = 3;       // P, continuing switch
constexpr int      kSineEntries     = 1025;
constexpr int      kGaussEntries    = 1664;
constexpr int      kGeneratorDraws  = 1536;
constexpr int      kLosDraws        = 6;       // psi_l, draws 1536 to 1541
constexpr int      kProfileWords    = 512;
constexpr int      kLosWord         = 0x100;   // L_l[r][t], 2 words each
constexpr int      kLosIncrementWord = 0x60;   // Phi_l
constexpr int64_t  kSlopeConstant   = 67109;
constexpr int64_t  kOffsetScale     = 51472;
constexpr uint64_t kSeedC0          = 0x9E3779B97F4A7C15ull;

inline int switch_lead(bool keep) { return keep ? kKeepLead : kSwitchLead; }

inline int coefficient_index(int j, int i, int l) { return 24 * j + 6 * i + l; }
inline int gain_index(int l, int r, int t) { return 16 * l + 4 * r + t; }
inline int los_index(int l, int r, int t) { return 16 * l + 4 * r + t; }

// ----------------------------------------------------------------------------
// Arithmetic operators
// ----------------------------------------------------------------------------

// rnd(x, s) = (x + 2^(s-1)) >> s, arithmetic shift, s >= 1
inline int64_t rnd(int64_t x, int s) { return (x + (int64_t(1) << (s - 1))) >> s; }

// Clamp to w-bit two's complement; sets *clamped when the value changed
int64_t sat(int64_t x, int width, bool* clamped = nullptr);

// Sign-extend the low width bits of a word
int32_t sign_extend(uint32_t word, int width);

// ----------------------------------------------------------------------------
// Seeded generator
// ----------------------------------------------------------------------------

uint64_t xorshift64(uint64_t x);
uint64_t seed_or_c0(uint64_t seed);
uint64_t noise_seed(uint64_t seed, int output);

// ----------------------------------------------------------------------------
// Tables
// ----------------------------------------------------------------------------

// Reads sine_quarter.mem and gauss_icdf.mem from dir. Lines starting with //
// and blank lines are skipped. Throws std::runtime_error on a missing, short,
// long or unparsable file or an out-of-range word. Every function below that
// uses a table throws std::logic_error until the tables are loaded.
void load_tables(const std::string& dir);
bool tables_loaded();
const std::array<int32_t, kSineEntries>&  sine_table();
const std::array<int32_t, kGaussEntries>& gauss_table();

// ----------------------------------------------------------------------------
// Cosine and sine of a phase, Gaussian draw
// ----------------------------------------------------------------------------

struct CS { int32_t c, s; };                   // 18 bits, weight 2^-16
struct Wide { int64_t re, im; };
CS cs(uint32_t phase);                         // phase in turns x 2^32

int32_t gauss(uint32_t u);                     // weight 2^-12

// ----------------------------------------------------------------------------
// Profile bank
// ----------------------------------------------------------------------------

// Words 0x000-0x0FF are the profile memory, 0x100-0x1FF the LOS memory
struct ProfileBank { std::array<uint32_t, kProfileWords> word{}; };

struct Coef { int32_t re, im; };

inline bool operator==(const Coef& a, const Coef& b) { return a.re == b.re && a.im == b.im; }
inline bool operator!=(const Coef& a, const Coef& b) { return !(a == b); }

// Decoded fields, each sign-extended or masked from its word
struct Profile {
  std::array<uint32_t, kTaps> amplitude{};                          // a_l, 2^-16
  std::array<uint32_t, kTaps> doppler{};                            // D_l
  std::array<std::array<Coef, kPorts>, kPorts> rrx{};               // [r][c], 2^-16
  std::array<std::array<Coef, kPorts>, kPorts> rtx{};               // [r][c], 2^-16
  std::array<int32_t, kPorts> gain{};                               // g_j, 2^-14
  std::array<uint32_t, kPorts> noise_level{};                       // s_j, 2^-16
  uint64_t seed = 0;
  std::array<std::array<std::array<uint32_t, kTaps>, kPorts>, kPorts> delay{};   // [j][i][l]
  std::array<int32_t, kTaps> los_increment{};                       // Phi_l, signed
  std::array<std::array<std::array<Coef, kPorts>, kPorts>, kTaps> los{};   // L_l[r][t], 2^-16
};

Profile decode_profile(const ProfileBank& bank);

// Field writers for building banks, fields are masked to their width
void set_amplitude(ProfileBank& bank, int l, uint32_t amplitude);
void set_doppler(ProfileBank& bank, int l, uint32_t doppler);
void set_rrx(ProfileBank& bank, int r, int c, Coef value);
void set_rtx(ProfileBank& bank, int r, int c, Coef value);
void set_gain(ProfileBank& bank, int j, int32_t gain);
void set_noise_level(ProfileBank& bank, int j, uint32_t level);
void set_seed(ProfileBank& bank, uint64_t seed);
void set_delay(ProfileBank& bank, int j, int i, int l, uint32_t delay);
void set_los_increment(ProfileBank& bank, int l, int32_t increment);
void set_los(ProfileBank& bank, int l, int r, int t, Coef value);

// round(fd * 2^32 / 100 kHz)
uint32_t doppler_increment(double fd_hz);

// round(f_los * 2^32 / 100 kHz), signed
int32_t los_increment(double f_los_hz);

// ----------------------------------------------------------------------------
// Oscillator preparation
// ----------------------------------------------------------------------------

struct OscParam { uint32_t delta; int32_t rr, ri; uint32_t phi; };

// The first count generator draws of a seed. Draw o < 1,536 belongs to
// oscillator o (bits 63:32 phi_o, bits 31:0 theta_o).
std::vector<uint64_t> generator_draws(uint64_t seed, int count = kGeneratorDraws);

// psi_l, bits 63:32 of draws 1536 + l
std::array<uint32_t, kLosDraws> los_phases(uint64_t seed);

// 1,536 entries, o = 16 g + m. delta is Delta_o mod 2^32 (signed value in
// two's complement).
std::vector<OscParam> prepare_oscillators(const ProfileBank& bank);

// ----------------------------------------------------------------------------
// Line-of-sight arithmetic
// ----------------------------------------------------------------------------

// E = e L exactly, weight 2^-32
Wide los_product(CS phasor, Coef los);

// sat17(rnd(4 a B + 2^16 rnd(E, 16), 18)) for each part, weight 2^-14. Adds one clamp per
// clamped part to *clamps.
Coef tap_matrix_entry(uint32_t amplitude, Coef product_b, const Wide& los, uint64_t* clamps = nullptr);

// ----------------------------------------------------------------------------
// Coefficient engine
// ----------------------------------------------------------------------------

// Oscillators, gains and the correlation product of one profile. A default
// engine is idle (no profile) and returns zero gains and matrices. start()
// puts every oscillator at step 0, advance() moves to the next step. All
// results refer to the current step.
//
// continue_with() takes a_l, Rrx, Rtx and L from another bank and keeps the
// step, the oscillators and the LOS phasors, whose D_l, Phi_l, psi_l and seed
// stay those of the bank the engine was prepared from.
class CoefEngine {
 public:
  CoefEngine();
  explicit CoefEngine(const ProfileBank& bank);

  void start();
  void advance();
  void continue_with(const ProfileBank& bank);
  uint32_t step() const { return step_; }
  bool idle() const { return idle_; }

  const Profile& profile() const { return profile_; }
  const std::vector<OscParam>& params() const { return params_; }
  uint32_t phase(int o) const { return phase_[o]; }
  Coef rotation(int o) const { return z_[o]; }                     // z_o, 2^-16
  uint32_t los_phase(int l) const { return los_phase_[l]; }        // p_l(s)
  CS los_phasor(int l) const;                                      // e_l = cs(p_l(s))

  // G_g, 2^-14, g = 16 l + 4 r + t
  std::array<Coef, kGains> gains() const;

  // A = Rrx G_l and B = A Rtx for tap l, [r][t], 2^-14
  std::array<std::array<Coef, kPorts>, kPorts> product_a(int l) const;
  std::array<std::array<Coef, kPorts>, kPorts> product_b(int l) const;

  // H at the current step, e = 24 j + 6 i + l, 2^-14. Counts the clamps of
  // section 6 (gains, A, B, H, each real or imaginary part once) into
  // saturations(), so call it once per computed matrix.
  std::array<Coef, kCoefficients> matrices();

  uint64_t saturations() const { return saturations_; }
  uint64_t oscillator_clamps() const { return oscillator_clamps_; }

 private:
  std::array<Coef, kGains> compute_gains(uint64_t* clamps) const;
  void compute_products(int l, const std::array<Coef, kGains>& gain,
                        std::array<std::array<Coef, kPorts>, kPorts>* a,
                        std::array<std::array<Coef, kPorts>, kPorts>* b, uint64_t* clamps) const;

  bool idle_ = true;
  Profile profile_{};
  std::vector<OscParam> params_;
  std::vector<uint32_t> phase_;
  std::vector<Coef> z_;
  std::array<uint32_t, kLosDraws> psi_{};
  std::array<uint32_t, kLosDraws> los_phase_{};
  uint32_t step_ = 0;
  uint64_t saturations_ = 0;
  uint64_t oscillator_clamps_ = 0;
};

// ----------------------------------------------------------------------------
// Coefficient sets and interpolation
// ----------------------------------------------------------------------------

struct CoefSet {
  std::array<Coef, kCoefficients> h{};        // H[k], 2^-14
  std::array<Coef, kCoefficients> slope{};    // 2^-24
};

int32_t slope(int32_t from, int32_t to);                        // rnd((to - from) 67109, 14)
CoefSet make_set(const std::array<Coef, kCoefficients>& from,
                 const std::array<Coef, kCoefficients>& to);
int32_t interpolate(int32_t h, int32_t slope, int t, bool* clamped = nullptr);   // h[n], 2^-14

// ----------------------------------------------------------------------------
// Datapath arithmetic
// ----------------------------------------------------------------------------

struct Sample { int16_t i, q; };

inline bool operator==(const Sample& a, const Sample& b) { return a.i == b.i && a.q == b.q; }
inline bool operator!=(const Sample& a, const Sample& b) { return !(a == b); }

// Three-multiplier product of x (2^-15) and h (2^-14), exact, 2^-29
Wide tap_product(Sample x, Coef h);

// S_j = sat18(rnd(sum, 15)), 2^-14
Coef tap_sum(const Wide& sum, bool* clamped = nullptr);

// y = sat16(rnd(g S + s w, 13)) for I and Q; *clamped when either part clamps
Sample output_sample(int32_t gain, uint32_t level, Coef sum, Coef noise, bool* clamped = nullptr);

// Noise value of one generator state, u_I from bits 63:32, u_Q from 31:0, 2^-12
Coef noise_value(uint64_t state);

// ----------------------------------------------------------------------------
// Channel model
// ----------------------------------------------------------------------------

// The channel as the datapath sees it, one sample per step(). Boundary k is
// the step of sample n = 250 k.
//
// restart(), accept_switch() and accept_continuing() record a request that
// takes effect when the step of its boundary k is reached. They throw
// std::logic_error for a boundary whose sample has already been stepped, and
// the two switches throw while a switch or restart is outstanding. A restart
// cancels an outstanding switch or restart (the active bank stays), as a
// datapath reset or an overrun does. The bank contents are taken when
// boundary k is stepped.
//
// accept_switch(k) is the plain switch, S = k + kSwitchLead. accept_continuing(k)
// is the continuing switch, S = k + kKeepLead: the oscillators, LOS phasors and
// noise generators run on, H[S] is computed in update S - 2 with the new
// bank's a_l, Rrx, Rtx and L, and the new gains, noise levels and delays take
// over at sample 250 S. A timed switch is either call at k = S - P, and a
// refused one is no call.
//
// valid[i] is the enable state of input i for sample n (section 8): when true,
// x[i] is written and the input's count advances, when false zero is written
// and its count is cleared.
//
// Outputs, tap sums and noise values are zero before the first profile start
// and in updates b to S - 1 of a restart. The constructor records restart(0),
// the restart that follows power-up, so calling restart(0) again is harmless.
class ChannelModel {
 public:
  explicit ChannelModel(const std::string& table_dir);

  // Host writes and requests
  void write_bank(int bank, const ProfileBank& contents);
  const ProfileBank& bank(int index) const { return banks_[index]; }
  void restart(uint32_t boundary);
  void accept_switch(uint32_t boundary);
  void accept_continuing(uint32_t boundary);
  void overrun(uint32_t boundary);            // overrun at boundary k, then restart(k)
  void datapath_reset();                      // n = 0, counts cleared, restart(0)

  // One sample
  std::array<Sample, kPorts> step(const std::array<Sample, kPorts>& x,
                                  const std::array<bool, kPorts>& valid);

  // State
  uint64_t sample_index() const { return n_; }              // next sample to step
  int active_bank() const { return active_bank_; }
  uint32_t profile_start() const { return profile_start_; }  // S, set when its boundary k is stepped
  bool continuing() const { return running_.valid && running_.keep; }   // accepted continuing switch before S
  bool restarting() const;                                  // outputs held at zero for the last sample
  bool started() const { return started_; }

  // Last stepped sample n
  const std::array<Coef, kCoefficients>& coefficients() const { return h_; }   // h_jil[n], e = 24 j + 6 i + l
  const std::array<Coef, kPorts>& tap_sums() const { return sum_; }            // S_j[n]
  const std::array<Coef, kPorts>& noise() const { return noise_; }             // w_j[n]
  const std::array<uint32_t, kPorts>& counts() const { return count_; }        // count_i[n]

  // Coefficient pipeline history, the last 64 boundaries. H is null for a
  // boundary whose matrix was never computed (H_old[S] of a switch, boundaries
  // before the first update). set(k) is the set loaded at boundary k.
  const std::array<Coef, kCoefficients>* matrix(uint32_t k) const;
  const CoefSet* set(uint32_t k) const;
  // The coefficient domain's engine, at the step of H[k + 2] once boundary k
  // has been stepped. Its step counts from the last restart or plain switch.
  const CoefEngine& engine() const { return engine_; }

  // Counters
  uint64_t output_saturations(int j) const { return output_saturations_[j]; }
  uint64_t coef_saturations() const;                        // section 6 clamps
  uint64_t interpolator_clamps() const { return interpolator_clamps_; }
  uint64_t overruns() const { return overruns_; }
  uint64_t update_count() const { return update_count_; }   // boundaries stepped since the datapath reset

 private:
  struct Request {
    uint32_t boundary;
    bool restart;
    bool keep;
  };

  struct Running {
    bool valid = false;
    bool keep = false;
    uint32_t start = 0;          // S
    int bank = 0;
    ProfileBank contents{};
    Profile profile{};
  };

  void check_request(uint32_t boundary) const;
  void accept(uint32_t boundary, bool keep);
  void boundary(uint32_t k);
  void coefficient_update(uint32_t k);
  void record_matrix(uint32_t k, const std::array<Coef, kCoefficients>& h);
  void record_set(uint32_t k, const CoefSet& set);

  std::array<ProfileBank, 2> banks_{};
  int active_bank_ = 0;
  uint32_t profile_start_ = 0;
  uint64_t n_ = 0;
  bool started_ = false;
  uint32_t zero_until_ = 0;     // outputs zero for boundaries below this one
  std::deque<Request> requests_;
  Running running_;

  // Coefficient domain
  CoefEngine engine_;
  CoefEngine next_engine_;
  uint64_t retired_saturations_ = 0;
  std::array<Coef, kCoefficients> kept_{};
  std::deque<std::pair<uint32_t, std::array<Coef, kCoefficients>>> matrix_history_;
  std::deque<std::pair<uint32_t, CoefSet>> set_history_;

  // Datapath
  Profile live_{};
  CoefSet current_{};
  std::array<std::array<Sample, kDelayDepth>, kPorts> line_{};
  std::array<uint32_t, kPorts> count_{};
  std::array<uint64_t, kPorts> noise_state_{};
  std::array<Coef, kCoefficients> h_{};
  std::array<Coef, kPorts> sum_{};
  std::array<Coef, kPorts> noise_{};
  std::array<uint64_t, kPorts> output_saturations_{};
  uint64_t interpolator_clamps_ = 0;
  uint64_t overruns_ = 0;
  std::optional<uint32_t> held_boundary_;
  uint64_t update_count_ = 0;
  bool zero_last_ = true;
};

}  // namespace fce
