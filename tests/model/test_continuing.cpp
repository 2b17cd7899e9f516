// ============================================================================
// test_continuing.cpp  Continuing switch and the restart after it
// ============================================================================

#include <functional>
#include <stdexcept>
#include <vector>

#include "check.h"
#include "reference.h"
#include "scenario.h"

namespace {

using Bank = fce::ProfileBank;

constexpr uint32_t kAccept = 17;                      // k
constexpr uint32_t kStart = kAccept + fce::kKeepLead;  // S
constexpr uint64_t kSamples = 250 * 30;

// ----------------------------------------------------------------------------
// Profiles
// ----------------------------------------------------------------------------

// Fading, LOS, noise and delays on every tap, values from the test's own generator
Bank full_profile(uint64_t seed) {
  scenario::Random random(seed);
  Bank bank = scenario::quiet_profile(random.next());
  for (int l = 0; l < 6; ++l) {
    fce::set_amplitude(bank, l, uint32_t(random.range(16384, 46341)));
    fce::set_doppler(bank, l, uint32_t(random.range(4294967, 42949673)));
    fce::set_los_increment(bank, l, int32_t(random.range(-42949673, 42949673)));
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t)
        fce::set_los(bank, l, r, t, fce::Coef{int32_t(random.range(-16000, 16000)), int32_t(random.range(-16000, 16000))});
  }
  for (int r = 0; r < 4; ++r) {
    for (int c = 0; c < 4; ++c) {
      const int32_t diagonal = r == c ? 45000 : 0;
      fce::set_rrx(bank, r, c, fce::Coef{diagonal + int32_t(random.range(-12000, 12000)), int32_t(random.range(-12000, 12000))});
      fce::set_rtx(bank, r, c, fce::Coef{diagonal + int32_t(random.range(-12000, 12000)), int32_t(random.range(-12000, 12000))});
    }
  }
  for (int j = 0; j < 4; ++j) {
    fce::set_gain(bank, j, int32_t(random.range(-20000, 20000)));
    fce::set_noise_level(bank, j, uint32_t(random.range(500, 8000)));
    for (int i = 0; i < 4; ++i)
      for (int l = 0; l < 6; ++l) fce::set_delay(bank, j, i, l, uint32_t(l == 5 ? 4095 : random.range(0, 2048)));
  }
  return bank;
}

// Field groups of a continuation, each taken from another profile
void take_gains(Bank& bank, const Bank& from) {
  for (int j = 0; j < 4; ++j) bank.word[0x50 + j] = from.word[0x50 + j];
}

void take_levels(Bank& bank, const Bank& from) {
  for (int j = 0; j < 4; ++j) bank.word[0x54 + j] = from.word[0x54 + j];
}

void take_delays(Bank& bank, const Bank& from) {
  for (int w = 0x80; w < 0x100; ++w) bank.word[w] = from.word[w];
}

void take_amplitudes(Bank& bank, const Bank& from) {
  for (int l = 0; l < 6; ++l) bank.word[0x00 + l] = from.word[0x00 + l];
}

void take_correlation(Bank& bank, const Bank& from) {
  for (int w = 0x10; w < 0x50; ++w) bank.word[w] = from.word[w];
}

void take_los(Bank& bank, const Bank& from) {
  for (int w = fce::kLosWord; w < fce::kProfileWords; ++w) bank.word[w] = from.word[w];
}

// D_l, Phi_l and the seed, which a continuing switch never reads
void take_ignored(Bank& bank, const Bank& from) {
  for (int l = 0; l < 6; ++l) {
    bank.word[0x08 + l] = from.word[0x08 + l];
    bank.word[fce::kLosIncrementWord + l] = from.word[fce::kLosIncrementWord + l];
  }
  bank.word[0x58] = from.word[0x58];
  bank.word[0x59] = from.word[0x59];
}

// ----------------------------------------------------------------------------
// Recorded runs
// ----------------------------------------------------------------------------

struct EngineState {
  uint32_t step = 0;
  std::vector<uint32_t> phase;
  std::vector<fce::Coef> rotation;
  std::vector<uint32_t> los_phase;
};

struct Run {
  std::vector<std::array<fce::Sample, 4>> y;
  std::vector<std::array<fce::Coef, 4>> sum;
  std::vector<std::array<fce::Coef, 4>> noise;
  std::vector<std::array<fce::Coef, 96>> h;
  std::vector<EngineState> engine;     // after each boundary
  std::vector<int> bank;
};

EngineState engine_state(const fce::CoefEngine& engine) {
  EngineState state;
  state.step = engine.step();
  if (engine.idle()) return state;
  for (int o = 0; o < fce::kOscillators; ++o) {
    state.phase.push_back(engine.phase(o));
    state.rotation.push_back(engine.rotation(o));
  }
  for (int l = 0; l < 6; ++l) state.los_phase.push_back(engine.los_phase(l));
  return state;
}

bool operator==(const EngineState& a, const EngineState& b) {
  return a.step == b.step && a.phase == b.phase && a.rotation == b.rotation && a.los_phase == b.los_phase;
}

using Requests = std::function<void(fce::ChannelModel&, uint64_t n)>;

// Bank 0 holds the active profile from the power-up restart, bank 1 the other
Run record(const Bank& active, const Bank* other, const Requests& requests) {
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, active);
  if (other) model.write_bank(1, *other);
  const auto inputs = scenario::random_inputs(301, 20000);

  Run run;
  for (uint64_t n = 0; n < kSamples; ++n) {
    requests(model, n);
    const auto s = inputs(n);
    run.y.push_back(model.step(s.x, s.valid));
    run.sum.push_back(model.tap_sums());
    run.noise.push_back(model.noise());
    run.h.push_back(model.coefficients());
    run.bank.push_back(model.active_bank());
    if (n % 250 == 0) run.engine.push_back(engine_state(model.engine()));
  }
  return run;
}

Run unswitched(const Bank& active) {
  return record(active, nullptr, [](fce::ChannelModel&, uint64_t) {});
}

Run continued(const Bank& active, const Bank& continuation) {
  return record(active, &continuation, [](fce::ChannelModel& model, uint64_t n) {
    if (n == 250 * 12) model.accept_continuing(kAccept);
  });
}

// First sample from which two streams differ, or the run length
template <class T>
uint64_t first_difference(const std::vector<T>& a, const std::vector<T>& b) {
  for (uint64_t n = 0; n < a.size() && n < b.size(); ++n)
    if (a[n] != b[n]) return n;
  return a.size();
}

uint64_t first_engine_difference(const Run& a, const Run& b) {
  for (uint64_t k = 0; k < a.engine.size() && k < b.engine.size(); ++k)
    if (!(a.engine[k] == b.engine[k])) return k;
  return a.engine.size();
}

// ----------------------------------------------------------------------------
// Request rules
// ----------------------------------------------------------------------------

TEST(1, continuing_request_rules) {
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, full_profile(310));
  model.write_bank(1, full_profile(311));
  CHECK_EQ(fce::kKeepLead, 3);
  CHECK_EQ(fce::switch_lead(true), 3);
  CHECK_EQ(fce::switch_lead(false), fce::kSwitchLead);
  CHECK_THROWS(model.accept_continuing(5), std::logic_error) << "power-up restart outstanding";

  const auto inputs = scenario::random_inputs(310, 1000);
  auto run_to = [&](uint64_t end) {
    while (model.sample_index() < end) model.step(inputs(model.sample_index()).x, inputs(0).valid);
  };
  model.accept_continuing(9);
  CHECK(!model.continuing()) << "boundary 9 not yet stepped";
  CHECK_THROWS(model.accept_continuing(11), std::logic_error) << "continuing switch outstanding until 12";
  CHECK_THROWS(model.accept_switch(11), std::logic_error) << "plain switch inside a continuing one";
  run_to(250 * 9 + 1);
  CHECK_EQ(model.profile_start(), 12u) << "S = k + 3";
  CHECK(model.continuing());
  CHECK_EQ(model.active_bank(), 0);
  run_to(250 * 12);
  CHECK_EQ(model.active_bank(), 0) << "before sample 250 S";

  // A plain switch accepted at S, and a continuing one at the plain one's S
  model.accept_switch(12);
  run_to(250 * 12 + 1);
  CHECK_EQ(model.active_bank(), 1) << "at sample 250 S";
  CHECK(!model.continuing());
  CHECK_THROWS(model.accept_continuing(19), std::logic_error) << "plain switch outstanding until 20";
  model.accept_continuing(20);
  run_to(250 * 23 + 1);
  CHECK_EQ(model.profile_start(), 23u);
  CHECK_EQ(model.active_bank(), 1) << "two switches, back to bank 1";
}

// ----------------------------------------------------------------------------
// Field groups
// ----------------------------------------------------------------------------

TEST(1, continuing_identical_profile_changes_nothing) {
  const Bank active = full_profile(320);
  const Run base = unswitched(active);
  const Run same = continued(active, active);
  CHECK_EQ(first_difference(same.y, base.y), kSamples) << "outputs";
  CHECK_EQ(first_difference(same.h, base.h), kSamples) << "coefficients";
  CHECK_EQ(first_difference(same.noise, base.noise), kSamples) << "noise";
  CHECK_EQ(first_difference(same.sum, base.sum), kSamples) << "tap sums";
  CHECK_EQ(first_engine_difference(same, base), base.engine.size()) << "oscillators";
  std::vector<int> banks(kSamples, 0);
  for (uint64_t n = 250 * kStart; n < kSamples; ++n) banks[n] = 1;
  CHECK_EQ(first_difference(same.bank, banks), kSamples) << "active bank from sample 250 S";

  // D_l, Phi_l and seed of the new bank are not read
  Bank ignored = active;
  take_ignored(ignored, full_profile(321));
  CHECK(ignored.word != active.word);
  const Run other = continued(active, ignored);
  CHECK_EQ(first_difference(other.y, base.y), kSamples) << "outputs, other D_l, Phi_l, seed";
  CHECK_EQ(first_difference(other.h, base.h), kSamples) << "coefficients, other D_l, Phi_l, seed";
  CHECK_EQ(first_difference(other.noise, base.noise), kSamples) << "noise, other D_l, Phi_l, seed";
  CHECK_EQ(first_engine_difference(other, base), base.engine.size()) << "oscillators, other D_l, Phi_l, seed";
}

TEST(1, continuing_gains_and_levels_change_only_the_output) {
  const Bank active = full_profile(330);
  const Bank donor = full_profile(331);
  const Run base = unswitched(active);
  const fce::Profile old_fields = fce::decode_profile(active);

  for (int group = 0; group < 2; ++group) {
    Bank next = active;
    if (group == 0) take_gains(next, donor);
    else take_levels(next, donor);
    const fce::Profile fields = fce::decode_profile(next);
    const Run run = continued(active, next);
    const char* name = group == 0 ? "gains" : "noise levels";

    CHECK_EQ(first_difference(run.h, base.h), kSamples) << name << ": coefficients";
    CHECK_EQ(first_difference(run.sum, base.sum), kSamples) << name << ": tap sums";
    CHECK_EQ(first_difference(run.noise, base.noise), kSamples) << name << ": noise";
    CHECK_EQ(first_engine_difference(run, base), base.engine.size()) << name << ": oscillators";
    CHECK_EQ(first_difference(run.y, base.y), uint64_t(250 * kStart)) << name << ": first changed output";

    int bad = 0;
    for (uint64_t n = 0; n < kSamples; ++n) {
      const fce::Profile& f = n < 250 * kStart ? old_fields : fields;
      for (int j = 0; j < 4; ++j) {
        const fce::Sample expected = fce::output_sample(f.gain[j], f.noise_level[j], base.sum[n][j], base.noise[n][j]);
        if (run.y[n][j] != expected && bad++ < 5)
          CHECK_EQ(run.y[n][j], expected) << name << ": output " << j << " sample " << n;
      }
    }
    CHECK_EQ(bad, 0) << name;
  }
}

TEST(1, continuing_delays_change_only_the_tap_sums) {
  const Bank active = full_profile(340);
  Bank next = active;
  take_delays(next, full_profile(341));
  const Run base = unswitched(active);
  const Run run = continued(active, next);
  CHECK_EQ(first_difference(run.h, base.h), kSamples) << "coefficients";
  CHECK_EQ(first_difference(run.noise, base.noise), kSamples) << "noise";
  CHECK_EQ(first_engine_difference(run, base), base.engine.size()) << "oscillators";
  CHECK_EQ(first_difference(run.sum, base.sum), uint64_t(250 * kStart)) << "first changed tap sum";
  CHECK_EQ(first_difference(run.y, base.y), uint64_t(250 * kStart)) << "first changed output";
}

// a_l, Rrx and Rtx, or L, move the coefficients from interval S - 1 on
TEST(1, continuing_matrices_move_over_interval_s_minus_1) {
  const Bank active = full_profile(350);
  const Bank donor = full_profile(351);
  const Run base = unswitched(active);
  const char* names[4] = {"a_l", "Rrx and Rtx", "L", "a_l, Rrx, Rtx and L"};

  for (int group = 0; group < 4; ++group) {
    Bank next = active;
    if (group == 0 || group == 3) take_amplitudes(next, donor);
    if (group == 1 || group == 3) take_correlation(next, donor);
    if (group == 2 || group == 3) take_los(next, donor);
    const Run run = continued(active, next);

    CHECK_EQ(first_difference(run.noise, base.noise), kSamples) << names[group] << ": noise";
    CHECK_EQ(first_engine_difference(run, base), base.engine.size()) << names[group] << ": oscillators";
    const uint64_t h_changed = first_difference(run.h, base.h);
    const uint64_t y_changed = first_difference(run.y, base.y);
    CHECK(h_changed > 250 * (kStart - 1) && h_changed <= 250 * kStart)
        << names[group] << ": first changed coefficient at sample " << h_changed;
    CHECK(y_changed >= h_changed && y_changed <= 250 * kStart) << names[group] << ": first changed output at sample " << y_changed;

    // Matrices of the new fields at the running step, H[S] reached at 250 S
    fce::CoefEngine engine(active);
    for (uint32_t k = 8; k < kStart; ++k) engine.advance();
    engine.continue_with(next);
    const auto h_start = engine.matrices();
    CHECK(run.h[250 * kStart] == h_start) << names[group] << ": H[S] at sample 250 S";
    CHECK(base.h[250 * kStart] != h_start) << names[group] << ": test fields must change H[S]";
  }
}

// ----------------------------------------------------------------------------
// Whole continuation against the reference
// ----------------------------------------------------------------------------

TEST(1, continuing_switch_lockstep) {
  const Bank active = full_profile(360);
  const Bank next = full_profile(361);
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, active);
  model.write_bank(1, next);
  ref::Channel reference({{active, 8, 0}, {next, kStart, kStart, true}});
  const auto inputs = scenario::random_inputs(360, 20000);

  scenario::lockstep(model, reference, 250 * 12, inputs);
  model.accept_continuing(kAccept);
  scenario::lockstep(model, reference, kSamples, inputs);
  CHECK_EQ(model.active_bank(), 1);
  CHECK_EQ(model.profile_start(), kStart);

  // Set S - 1 runs from H_old[S - 1] toward H_new[S]
  const ref::Matrix old_previous = reference.matrix(0, kStart - 1);
  const ref::Matrix new_start = reference.matrix(1, kStart);
  const fce::CoefSet* bridge = model.set(kStart - 1);
  CHECK(bridge != nullptr);
  if (bridge) {
    const fce::CoefSet expected = fce::make_set(old_previous, new_start);
    CHECK(bridge->h == expected.h) << "set S - 1 holds H_old[S - 1]";
    CHECK(bridge->slope == expected.slope) << "set S - 1 slopes toward H_new[S]";
  }
  CHECK(reference.matrix(0, kStart) != new_start) << "test profiles must differ at S";

  // A second continuation still runs the first profile's oscillators
  const Bank third = full_profile(362);
  ref::Channel twice({{active, 8, 0}, {next, kStart, kStart, true}, {third, 33, 33, true}});
  fce::ChannelModel again(check::table_dir());
  again.write_bank(0, active);
  again.write_bank(1, next);
  scenario::lockstep(again, twice, 250 * 12, inputs);
  again.accept_continuing(kAccept);
  scenario::lockstep(again, twice, 250 * 25, inputs);
  again.write_bank(0, third);
  again.accept_continuing(30);
  scenario::lockstep(again, twice, 250 * 36, inputs);
  CHECK_EQ(again.active_bank(), 0);
  CHECK_EQ(again.engine().step(), uint32_t(35 + 2 - 8)) << "steps counted from the power-up start";
}

// Each switch accepted at the other's S
TEST(1, continuing_and_plain_switches_back_to_back) {
  const Bank first = full_profile(365);
  const Bank second = full_profile(366);
  const Bank third = full_profile(367);
  const auto inputs = scenario::random_inputs(365, 20000);

  fce::ChannelModel plain_first(check::table_dir());
  plain_first.write_bank(0, first);
  plain_first.write_bank(1, second);
  ref::Channel plain_then_kept({{first, 8, 0}, {second, 20, 20}, {third, 23, 23, true}});
  scenario::lockstep(plain_first, plain_then_kept, 250 * 12, inputs);
  plain_first.accept_switch(12);
  scenario::lockstep(plain_first, plain_then_kept, 250 * 20, inputs);
  plain_first.write_bank(0, third);
  plain_first.accept_continuing(20);
  scenario::lockstep(plain_first, plain_then_kept, 250 * 30, inputs);
  CHECK_EQ(plain_first.active_bank(), 0);
  CHECK_EQ(plain_first.engine().step(), uint32_t(29 + 2 - 20)) << "steps counted from the plain switch";

  fce::ChannelModel kept_first(check::table_dir());
  kept_first.write_bank(0, first);
  kept_first.write_bank(1, second);
  ref::Channel kept_then_plain({{first, 8, 0}, {second, kStart, kStart, true}, {third, 28, 28}});
  scenario::lockstep(kept_first, kept_then_plain, 250 * 12, inputs);
  kept_first.accept_continuing(kAccept);
  scenario::lockstep(kept_first, kept_then_plain, 250 * kStart, inputs);
  kept_first.write_bank(0, third);
  kept_first.accept_switch(kStart);
  scenario::lockstep(kept_first, kept_then_plain, 250 * 34, inputs);
  CHECK_EQ(kept_first.active_bank(), 0);
  CHECK_EQ(kept_first.profile_start(), 28u);
}

// ----------------------------------------------------------------------------
// Restart, overrun and datapath reset
// ----------------------------------------------------------------------------

TEST(1, restart_after_continuing_starts_every_field) {
  const Bank active = full_profile(370);
  const Bank next = full_profile(371);
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, active);
  model.write_bank(1, next);
  ref::Channel reference({{active, 8, 0}, {next, kStart, kStart, true}, {next, 34, 26}});
  const auto inputs = scenario::random_inputs(370, 20000);
  scenario::lockstep(model, reference, 250 * 12, inputs);
  model.accept_continuing(kAccept);
  scenario::lockstep(model, reference, 250 * 26, inputs);
  model.overrun(26);
  scenario::lockstep(model, reference, 250 * 40, inputs);
  CHECK_EQ(model.active_bank(), 1);
  CHECK_EQ(model.profile_start(), 34u);

  // Step 0 of the restart is the new bank's own preparation
  const fce::CoefEngine fresh(next);
  const auto* h = model.matrix(34);
  fce::CoefEngine start = fresh;
  CHECK(h != nullptr && *h == start.matrices()) << "H[34] from the new bank at step 0";
  for (int o = 0; o < fce::kOscillators; o += 97)
    CHECK_EQ(model.engine().params()[o].delta, fresh.params()[o].delta) << "Delta of oscillator " << o;
}

void cancelled_case(uint32_t overrun_at) {
  const Bank active = full_profile(380);
  const Bank next = full_profile(381);
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, active);
  model.write_bank(1, next);
  // The switch is accepted again at the restart's profile start
  const uint32_t again = overrun_at + fce::kSwitchLead;
  ref::Channel reference({{active, 8, 0}, {active, again, overrun_at}, {next, again + 3, again + 3, true}});
  const auto inputs = scenario::random_inputs(380, 20000);
  scenario::lockstep(model, reference, 250 * 12, inputs);
  model.accept_continuing(kAccept);
  scenario::lockstep(model, reference, 250 * overrun_at, inputs);
  model.overrun(overrun_at);
  scenario::lockstep(model, reference, 250 * again, inputs);
  CHECK_EQ(model.active_bank(), 0) << "overrun at " << overrun_at;
  CHECK(!model.continuing()) << "overrun at " << overrun_at;
  model.accept_continuing(again);
  scenario::lockstep(model, reference, 250 * (again + 8), inputs);
  CHECK_EQ(model.active_bank(), 1) << "overrun at " << overrun_at;
}

TEST(1, overrun_cancels_continuing_switch) {
  cancelled_case(kStart - 2);     // before the load of update S - 2
  cancelled_case(kStart - 1);     // after it
}

TEST(1, datapath_reset_cancels_continuing_switch) {
  const Bank active = full_profile(390);
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, active);
  model.write_bank(1, full_profile(391));
  const auto inputs = scenario::random_inputs(390, 20000);
  while (model.sample_index() < 250 * 12) model.step(inputs(model.sample_index()).x, inputs(0).valid);
  model.accept_continuing(kAccept);
  while (model.sample_index() < 250 * (kStart - 1) + 10) model.step(inputs(model.sample_index()).x, inputs(0).valid);
  CHECK(model.continuing());
  model.datapath_reset();
  ref::Channel reference({{active, 8, 0}});
  scenario::lockstep(model, reference, 250 * 24, inputs);
  CHECK_EQ(model.active_bank(), 0);
  CHECK_EQ(model.profile_start(), 8u);
}

}  // namespace
