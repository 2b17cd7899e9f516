// ============================================================================
// tb_coef_keep.cpp  Continuing switch of the coefficient domain
// ============================================================================

#include <array>
#include <cstdint>
#include <cstdio>
#include <map>
#include <memory>
#include <string>

#include "Vcoef_top.h"
#include "fce_model.h"
#include "verilated.h"

namespace {

constexpr int      kCyclesPerUpdate = 750;
constexpr int      kCycleLimit      = 600;
constexpr uint32_t kLoadAt          = 15;   // accepting boundary k
constexpr uint32_t kStart           = kLoadAt + 3;
constexpr uint32_t kLastUpdate      = 30;

constexpr uint8_t kNormal  = 0;
constexpr uint8_t kPrepare = 1;
constexpr uint8_t kSwitch  = 2;
constexpr uint8_t kLoad    = 3;
constexpr uint8_t kKeep    = 4;

// ============================================================================
// Profiles
// ============================================================================

int32_t draw(uint64_t& state) {
  state = fce::xorshift64(state);
  return int32_t(state >> 40) % 131072;
}

// Oscillator fields: Doppler and LOS increments and the seed
void set_motion(fce::ProfileBank& bank, uint64_t salt) {
  for (int l = 0; l < 6; ++l) {
    fce::set_doppler(bank, l, fce::doppler_increment(150.0 * (l + 1) + double(salt % 97)));
    fce::set_los_increment(bank, l, fce::los_increment(-400.0 + 130.0 * l + double(salt % 31)));
  }
  fce::set_seed(bank, 0x0123456789ABCDEFull ^ salt);
}

// Fields that a continuing switch takes: amplitudes, both matrices and L
void set_fields(fce::ProfileBank& bank, uint64_t salt) {
  uint64_t state = 0x5DEECE66Dull ^ salt;
  for (int l = 0; l < 6; ++l) fce::set_amplitude(bank, l, 20000 + 9000 * l + uint32_t(salt % 5000));
  for (int r = 0; r < 4; ++r) {
    for (int c = 0; c < 4; ++c) {
      fce::set_rrx(bank, r, c, fce::Coef{draw(state) / 4, draw(state) / 4});
      fce::set_rtx(bank, r, c, fce::Coef{draw(state) / 4, draw(state) / 4});
    }
  }
  for (int l = 0; l < 6; ++l)
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t) fce::set_los(bank, l, r, t, fce::Coef{draw(state) / 8, draw(state) / 8});
}

fce::ProfileBank profile(uint64_t motion, uint64_t fields) {
  fce::ProfileBank bank;
  set_motion(bank, motion);
  set_fields(bank, fields);
  return bank;
}

// ============================================================================
// Bench
// ============================================================================

struct Entry {
  int32_t h_re, h_im, slope_re, slope_im;
};

bool operator==(const Entry& a, const Entry& b) {
  return a.h_re == b.h_re && a.h_im == b.h_im && a.slope_re == b.slope_re && a.slope_im == b.slope_im;
}

int32_t field(const VlWide<3>& word, int low, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; ++b) {
    const int bit = low + b;
    value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1u) << b;
  }
  return fce::sign_extend(uint32_t(value), width);
}

using Set = std::array<Entry, 96>;

int failures = 0;

void fail(const char* name, uint32_t set, int e, const char* text) {
  if (failures++ < 20) std::printf("FAIL run %s set %u coefficient %d: %s\n", name, set, e, text);
}

// One coefficient domain driven by a fixed request schedule
struct Run {
  const char* name;
  std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  std::unique_ptr<Vcoef_top> top{new Vcoef_top{context.get()}};
  std::array<fce::ProfileBank, 2> banks{};
  std::array<Set, 2> memory{};
  std::map<uint32_t, Set> sets;

  explicit Run(const char* label) : name(label) {}

  void tick() {
    const uint32_t read_address = top->pm_rd_addr;
    const uint32_t los_address = top->lm_rd_addr;
    const bool write = top->cm_wr_en;
    const uint32_t write_address = top->cm_wr_addr;
    const VlWide<3> data = top->cm_wr_data;

    top->clk = 1;
    top->eval();
    if (write && (write_address & 127) < 96) {
      memory[(write_address >> 7) & 1][write_address & 127] =
          Entry{field(data, 59, 17), field(data, 42, 17), field(data, 21, 21), field(data, 0, 21)};
    }
    top->pm_rd_data = banks[(read_address >> 8) & 1].word[read_address & 255];
    top->lm_rd_data = banks[(los_address >> 8) & 1].word[fce::kLosWord + (los_address & 255)] & 0x3FFFF;
    top->clk = 0;
    top->eval();
  }

  void request(uint32_t k, uint8_t command, int bank) {
    top->req_index = k;
    top->req_cmd = command;
    top->req_bank = bank;
    tick();
    top->req_toggle = !top->req_toggle;
    const uint8_t done_before = top->done_toggle;
    bool done = false;
    for (int c = 1; c < kCyclesPerUpdate; ++c) {
      tick();
      done = done || top->done_toggle != done_before;
    }
    if (!done) fail(name, k + 1, -1, "no completion");
    sets[k + 1] = memory[(k + 1) & 1];
  }

  // Restart of bank 0 at boundary 0, then the continuing switch to bank 1
  // when "keep" is set
  void run(bool keep) {
    top->rst = 1;
    for (int i = 0; i < 8; ++i) tick();
    top->rst = 0;
    for (int i = 0; i < 8; ++i) tick();
    for (uint32_t k = 0; k <= kLastUpdate; ++k) {
      uint8_t command = kNormal;
      if (k == 0) command = kPrepare;
      if (k == fce::kSwitchLead - 2) command = kSwitch;
      if (keep && k == kLoadAt) command = kLoad;
      if (keep && k == kLoadAt + 1) command = kKeep;
      request(k, command, (keep && k == kLoadAt) ? 1 : 0);
    }
    if (top->max_cycles > kCycleLimit) fail(name, 0, -1, "busy cycles over the limit");
  }
};

void expect_equal(const Run& run, const Run& reference, uint32_t set, bool slopes) {
  for (int e = 0; e < 96; ++e) {
    const Entry& a = run.sets.at(set)[e];
    const Entry& b = reference.sets.at(set)[e];
    if (a.h_re != b.h_re || a.h_im != b.h_im) fail(run.name, set, e, "H differs from the reference");
    if (slopes && (a.slope_re != b.slope_re || a.slope_im != b.slope_im))
      fail(run.name, set, e, "slope differs from the reference");
  }
}

}  // namespace

// ============================================================================
// Scenario
// ============================================================================

// Run "plain" keeps bank 0 throughout. Run "motion" switches at S to a bank
// that differs from bank 0 only in D_l, Phi_l and the seed, which a
// continuing switch does not read, so its sets must equal those of "plain".
// Run "fields" switches to a bank with new amplitudes, matrices and L as
// well. Run "target" starts from bank 0's oscillator fields with the new
// amplitudes, matrices and L, so its H is what "fields" must reach from S on.
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);

  Run plain("plain"), motion("motion"), fields("fields"), target("target");

  plain.banks[0] = profile(1, 1);
  motion.banks = {profile(1, 1), profile(2, 1)};
  fields.banks = {profile(1, 1), profile(2, 2)};
  target.banks[0] = profile(1, 2);

  plain.run(false);
  motion.run(true);
  fields.run(true);
  target.run(false);

  int nonzero = 0;
  for (uint32_t set = fce::kSwitchLead; set <= kLastUpdate + 1; ++set) {
    expect_equal(motion, plain, set, true);
    for (int e = 0; e < 96; ++e) nonzero += !(plain.sets.at(set)[e] == Entry{0, 0, 0, 0});
    if (set < kStart - 1) expect_equal(fields, plain, set, true);
    if (set >= kStart) expect_equal(fields, target, set, true);
  }
  if (nonzero == 0) fail("plain", 0, -1, "every set is zero");

  // Set S - 1 keeps the old H and slopes toward the new H[S]
  int changed = 0;
  for (int e = 0; e < 96; ++e) {
    const Entry& bridge = fields.sets.at(kStart - 1)[e];
    const Entry& before = plain.sets.at(kStart - 1)[e];
    const Entry& after = target.sets.at(kStart)[e];
    if (bridge.h_re != before.h_re || bridge.h_im != before.h_im) fail("fields", kStart - 1, e, "H of set S - 1 changed");
    if (bridge.slope_re != fce::slope(before.h_re, after.h_re) || bridge.slope_im != fce::slope(before.h_im, after.h_im))
      fail("fields", kStart - 1, e, "slope of set S - 1 not toward the new H[S]");
    changed += !(fields.sets.at(kStart)[e] == plain.sets.at(kStart)[e]);
  }
  if (changed == 0) fail("fields", kStart, -1, "the new fields changed no coefficient");

  std::printf("sets %u to %u compared over four runs, %d coefficients changed at S = %u\n", fce::kSwitchLead,
              kLastUpdate + 1, changed, kStart);
  std::printf("max_cycles %u plain, %u motion, %u fields\n", unsigned(plain.top->max_cycles),
              unsigned(motion.top->max_cycles), unsigned(fields.top->max_cycles));
  if (failures) {
    std::printf("FAILED, %d mismatches\n", failures);
    return 1;
  }
  std::printf("PASSED\n");
  return 0;
}
