// ============================================================================
// test_los.cpp  Line-of-sight term of the coefficient matrices
// ============================================================================

#include <algorithm>
#include <set>

#include "check.h"
#include "reference.h"
#include "scenario.h"

namespace {

constexpr uint32_t kOneKilohertz = 42949673;

// Fading taps with a LOS line of random entries on every tap
fce::ProfileBank rician_profile(uint64_t seed) {
  fce::ProfileBank bank = scenario::quiet_profile(seed);
  const uint32_t doppler[6] = {kOneKilohertz, 21474836, 4294967, 429497, 0, 30000000};
  const int32_t increment[6] = {21474836, -21474836, kOneKilohertz, -int32_t(kOneKilohertz), 0, 1};
  scenario::Random random(seed);
  for (int l = 0; l < 6; ++l) {
    scenario::put_word(bank, 0x00 + l, 46341);
    scenario::put_word(bank, 0x08 + l, doppler[l]);
    fce::set_los_increment(bank, l, increment[l]);
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t)
        fce::set_los(bank, l, r, t, fce::Coef{int32_t(random.range(-46341, 46341)), int32_t(random.range(-46341, 46341))});
  }
  return bank;
}

std::vector<fce::Coef> rotations(const fce::CoefEngine& engine) {
  std::vector<fce::Coef> z;
  for (int o = 0; o < 1536; ++o) z.push_back(engine.rotation(o));
  return z;
}

// ----------------------------------------------------------------------------
// Profile fields
// ----------------------------------------------------------------------------

TEST(0, los_writers_place_fields) {
  fce::ProfileBank bank;
  fce::set_los_increment(bank, 0, -21474836);
  fce::set_los_increment(bank, 5, 42949673);
  fce::set_los(bank, 0, 0, 0, fce::Coef{23170, -23170});
  fce::set_los(bank, 2, 1, 3, fce::Coef{-5, 7});
  fce::set_los(bank, 5, 3, 3, fce::Coef{-131072, 131071});

  // Phi at 0x60 + l in 27 bits, L_l[r][t] at 0x100 + 2 (16 l + 4 r + t)
  CHECK_EQ(bank.word[0x60], 0x7FFFFFFu - 21474836u + 1u);
  CHECK_EQ(bank.word[0x65], 42949673u);
  CHECK_EQ(bank.word[0x100], 23170u);
  CHECK_EQ(bank.word[0x101], 0x40000u - 23170u);
  CHECK_EQ(bank.word[0x14E], 0x3FFFBu);
  CHECK_EQ(bank.word[0x14F], 7u);
  CHECK_EQ(bank.word[0x1BE], 0x20000u);
  CHECK_EQ(bank.word[0x1BF], 0x1FFFFu);
  int used = 0;
  for (uint32_t word : bank.word) used += word != 0;
  CHECK_EQ(used, 8);

  fce::Profile p = fce::decode_profile(bank);
  CHECK_EQ(p.los_increment[0], -21474836);
  CHECK_EQ(p.los_increment[5], 42949673);
  CHECK_EQ(p.los[0][0][0], (fce::Coef{23170, -23170}));
  CHECK_EQ(p.los[2][1][3], (fce::Coef{-5, 7}));
  CHECK_EQ(p.los[5][3][3], (fce::Coef{-131072, 131071}));
}

TEST(0, los_decode_masks_and_signs) {
  scenario::Random random(71);
  for (int trial = 0; trial < 20; ++trial) {
    fce::ProfileBank bank;
    for (auto& word : bank.word) word = uint32_t(random.next());
    fce::Profile p = fce::decode_profile(bank);
    ref::Fields f = ref::decode(bank);
    for (int l = 0; l < 6; ++l) {
      CHECK_EQ(int64_t(p.los_increment[l]), f.los_increment[l]) << "Phi_" << l;
      for (int r = 0; r < 4; ++r)
        for (int t = 0; t < 4; ++t) CHECK_EQ(p.los[l][r][t], f.los[l][r][t]) << "L_" << l << "[" << r << "][" << t << "]";
    }
  }
}

TEST(0, los_increment_rounds) {
  // 500 x 2^32 / 10^5 = 21,474,836.48 and 250 x 2^32 / 10^5 = 10,737,418.24
  CHECK_EQ(fce::los_increment(500.0), 21474836);
  CHECK_EQ(fce::los_increment(-500.0), -21474836);
  CHECK_EQ(fce::los_increment(250.0), 10737418);
  CHECK_EQ(fce::los_increment(1000.0), 42949673);
  CHECK_EQ(fce::los_increment(-1000.0), -42949673);
  CHECK_EQ(fce::los_increment(0.0), 0);
  CHECK(std::abs(fce::los_increment(-1000.0)) < (1 << 26)) << "|Phi| < 2^26 at 1 kHz";
}

// ----------------------------------------------------------------------------
// LOS phase draws
// ----------------------------------------------------------------------------

TEST(0, los_phases_are_draws_1536_to_1541) {
  for (uint64_t seed : {uint64_t(1), uint64_t(0), uint64_t(0x5EED0123456789ABull), ~uint64_t(0)}) {
    const auto psi = fce::los_phases(seed);
    const auto released = fce::generator_draws(seed);
    const auto longer = fce::generator_draws(seed, 1542);
    CHECK_EQ(released.size(), size_t(1536));
    CHECK(std::equal(released.begin(), released.end(), longer.begin())) << "released draws unchanged, seed " << seed;
    for (int l = 0; l < 6; ++l) {
      CHECK_EQ(psi[l], ref::los_phase(seed, l)) << "seed " << seed << " l " << l;
      CHECK_EQ(psi[l], uint32_t(longer[size_t(1536 + l)] >> 32)) << "seed " << seed << " l " << l;
    }
  }
}

TEST(0, los_phases_differ_from_released_draws) {
  scenario::Random random(72);
  std::vector<uint64_t> seeds = {0, 1, 2, 0x5EED0123456789ABull, 0x1000, 0x5000, 0x6000};
  for (int s = 0; s < 25; ++s) seeds.push_back(random.next());
  for (uint64_t seed : seeds) {
    std::set<uint32_t> released;
    for (uint64_t draw : fce::generator_draws(seed)) {
      released.insert(uint32_t(draw >> 32));
      released.insert(uint32_t(draw));
    }
    const auto psi = fce::los_phases(seed);
    std::set<uint32_t> own(psi.begin(), psi.end());
    CHECK_EQ(own.size(), size_t(6)) << "six distinct LOS phases, seed " << seed;
    for (int l = 0; l < 6; ++l)
      CHECK(released.count(psi[l]) == 0) << "psi_" << l << " = " << psi[l] << " equals a phi or theta of seed " << seed;
  }
}

// ----------------------------------------------------------------------------
// Arithmetic of one coefficient
// ----------------------------------------------------------------------------

TEST(1, zero_los_gives_release_formula) {
  scenario::Random random(73);
  int bad = 0;
  uint64_t clamps = 0;
  uint64_t expected_clamps = 0;
  for (int trial = 0; trial < 1000000; ++trial) {
    const uint32_t a = uint32_t(trial < 4 ? (trial % 2 ? 0x3FFFF : 0) : random.range(0, 0x3FFFF));
    const fce::Coef b{int32_t(trial < 4 ? (trial < 2 ? 131071 : -131072) : random.range(-131072, 131071)),
                      int32_t(random.range(-131072, 131071))};
    const fce::Coef got = fce::tap_matrix_entry(a, b, fce::Wide{0, 0}, &clamps);
    const fce::Coef expected{int32_t(ref::sat(ref::rnd(int64_t(a) * b.re, 16), 17, &expected_clamps)),
                             int32_t(ref::sat(ref::rnd(int64_t(a) * b.im, 16), 17, &expected_clamps))};
    if (got != expected && bad++ < 5) CHECK_EQ(got, expected) << "a " << a << " B " << b;
  }
  CHECK_EQ(bad, 0);
  CHECK_EQ(clamps, expected_clamps);
  CHECK(expected_clamps > 1000) << "random inputs must clamp, " << expected_clamps;
}

TEST(1, los_product_hand_values) {
  // (3 - 4j)(5 + 7j) = 15 + 28 + j (21 - 20)
  fce::Wide e = fce::los_product(fce::CS{3, -4}, fce::Coef{5, 7});
  CHECK_EQ(e.re, int64_t(43));
  CHECK_EQ(e.im, int64_t(1));
  e = fce::los_product(fce::CS{65536, 0}, fce::Coef{-131072, 131071});
  CHECK_EQ(e.re, int64_t(-8589934592));
  CHECK_EQ(e.im, int64_t(8589869056));

  // Phase 0 gives cs = (65536, 0) and a quarter turn (0, 65536)
  CHECK_EQ(fce::cs(0), (fce::CS{65536, 0}));
  CHECK_EQ(fce::cs(0x40000000u), (fce::CS{0, 65536}));

  // a = 0, L = 1000 - 2000j: H = L / 4 at phase 0, j L / 4 at a quarter turn
  const fce::Coef los{1000, -2000};
  CHECK_EQ(fce::tap_matrix_entry(0, fce::Coef{0, 0}, fce::los_product(fce::cs(0), los)), (fce::Coef{250, -500}));
  CHECK_EQ(fce::tap_matrix_entry(0, fce::Coef{0, 0}, fce::los_product(fce::cs(0x40000000u), los)),
           (fce::Coef{500, 250}));

  // E is rounded to 2^-16, then the sum once: a = 0.5, B = 3 gives 4 a B =
  // 1.5 x 2^18, which rounds to 2. E = -2^15 rounds to 0 and leaves it, and
  // E = -2^15 - 1 rounds to -2^16 and takes the sum to 1, where rounding H
  // and E to 2^-14 apart would still give 2.
  CHECK_EQ(fce::tap_matrix_entry(32768, fce::Coef{3, -3}, fce::Wide{0, 0}), (fce::Coef{2, -1}));
  CHECK_EQ(fce::tap_matrix_entry(32768, fce::Coef{3, -3}, fce::Wide{-32768, -32768}), (fce::Coef{2, -1}));
  CHECK_EQ(fce::tap_matrix_entry(32768, fce::Coef{3, -3}, fce::Wide{-32769, -32769}), (fce::Coef{1, -2}));

  // One clamp after the sum: 4 a B = 60,000 and E = 8,192 LSB exceed 65,535
  uint64_t clamps = 0;
  const fce::Wide add{int64_t(8192) << 18, -(int64_t(8192) << 18)};
  CHECK_EQ(fce::tap_matrix_entry(65536, fce::Coef{60000, -60000}, add, &clamps), (fce::Coef{65535, -65536}));
  CHECK_EQ(clamps, uint64_t(2));
  clamps = 0;
  CHECK_EQ(fce::tap_matrix_entry(65536, fce::Coef{60000, -60000}, fce::Wide{0, 0}, &clamps),
           (fce::Coef{60000, -60000}));
  CHECK_EQ(clamps, uint64_t(0));
  // The LOS part can also pull a clamped diffuse part back into range
  CHECK_EQ(fce::tap_matrix_entry(65536, fce::Coef{70000, 0}, fce::Wide{-(int64_t(8192) << 18), 0}, &clamps),
           (fce::Coef{61808, 0}));
  CHECK_EQ(clamps, uint64_t(0));
}

TEST(1, los_matches_reference_on_random_inputs) {
  scenario::Random random(74);
  int bad = 0;
  for (int trial = 0; trial < 300000; ++trial) {
    const uint32_t a = uint32_t(random.range(0, 0x3FFFF));
    const fce::Coef b{int32_t(random.range(-131072, 131071)), int32_t(random.range(-131072, 131071))};
    const fce::Coef los{int32_t(random.range(-131072, 131071)), int32_t(random.range(-131072, 131071))};
    const uint32_t phase = uint32_t(random.next());
    const fce::CS e = ref::cs(phase);
    const int64_t re = 4 * int64_t(a) * b.re + ref::rnd(int64_t(e.c) * los.re - int64_t(e.s) * los.im, 16) * 65536;
    const int64_t im = 4 * int64_t(a) * b.im + ref::rnd(int64_t(e.c) * los.im + int64_t(e.s) * los.re, 16) * 65536;
    const fce::Coef expected{int32_t(ref::sat(ref::rnd(re, 18), 17)), int32_t(ref::sat(ref::rnd(im, 18), 17))};
    const fce::Coef got = fce::tap_matrix_entry(a, b, fce::los_product(fce::cs(phase), los));
    if (got != expected && bad++ < 5) CHECK_EQ(got, expected) << "a " << a << " B " << b << " L " << los;
  }
  CHECK_EQ(bad, 0);
}

// ----------------------------------------------------------------------------
// Engine and channel
// ----------------------------------------------------------------------------

TEST(1, los_phase_accumulator_is_exact) {
  fce::ProfileBank bank = rician_profile(75);
  fce::CoefEngine engine(bank);
  const auto psi = fce::los_phases(75);
  const fce::Profile p = fce::decode_profile(bank);
  for (uint32_t s = 0; s < 3000; ++s) {
    if (s > 0) engine.advance();
    for (int l = 0; l < 6; ++l) {
      const uint32_t expected = psi[l] + s * uint32_t(p.los_increment[l]);
      if (engine.los_phase(l) != expected) {
        CHECK_EQ(engine.los_phase(l), expected) << "step " << s << " l " << l;
        return;
      }
    }
  }
  CHECK_EQ(engine.los_phasor(2), fce::cs(psi[2] + 2999u * kOneKilohertz));
  engine.start();
  for (int l = 0; l < 6; ++l) CHECK_EQ(engine.los_phase(l), psi[l]) << "start returns to psi_" << l;
}

TEST(1, los_matrices_match_reference) {
  fce::ProfileBank bank = rician_profile(76);
  scenario::Random random(76);
  for (int r = 0; r < 4; ++r)
    for (int c = 0; c < 4; ++c) {
      scenario::put_complex(bank, 0x10 + 2 * (4 * r + c), int32_t(random.range(-40000, 40000)),
                            int32_t(random.range(-40000, 40000)));
      scenario::put_complex(bank, 0x30 + 2 * (4 * r + c), int32_t(random.range(-40000, 40000)),
                            int32_t(random.range(-40000, 40000)));
    }
  fce::CoefEngine engine(bank);
  ref::Engine mine(bank);
  for (int k = 0; k < 40; ++k) {
    if (k > 0) {
      engine.advance();
      mine.advance();
    }
    uint64_t clamps = 0;
    const ref::Matrix expected = ref::los_matrices(mine.fields, mine.z, mine.los_phase, &clamps);
    const uint64_t before = engine.saturations();
    const auto h = engine.matrices();
    int wrong = 0;
    for (int e = 0; e < 96; ++e)
      if (h[e] != expected[e] && wrong++ < 3) CHECK_EQ(h[e], expected[e]) << "step " << k << " e " << e;
    CHECK_EQ(wrong, 0) << "step " << k;
    CHECK_EQ(engine.saturations() - before, clamps) << "step " << k;
  }
}

TEST(1, los_clamps_count_once_per_part) {
  fce::ProfileBank bank = rician_profile(77);
  for (int l = 0; l < 6; ++l) {
    scenario::put_word(bank, 0x00 + l, 0x3FFFF);
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t) fce::set_los(bank, l, r, t, fce::Coef{131071, -131072});
  }
  fce::CoefEngine engine(bank);
  ref::Engine mine(bank);
  uint64_t expected = 0;
  ref::los_matrices(mine.fields, rotations(engine), mine.los_phase, &expected);
  CHECK(expected > 20) << "profile must clamp, reference counts " << expected;
  engine.matrices();
  CHECK_EQ(engine.saturations(), expected);
}

TEST(1, zero_los_engine_keeps_release_matrices) {
  scenario::Random random(78);
  for (int trial = 0; trial < 4; ++trial) {
    fce::ProfileBank bank = rician_profile(random.next());
    for (int a = 0x100; a < 0x1C0; ++a) bank.word[a] = 0;
    for (int a = 0x10; a < 0x50; a += 2)
      scenario::put_complex(bank, a, int32_t(random.range(-131072, 131071)), int32_t(random.range(-131072, 131071)));
    for (int l = 0; l < 6; ++l) scenario::put_word(bank, l, uint32_t(random.range(0, 0x3FFFF)));
    fce::CoefEngine engine(bank);
    for (int k = 0; k < 20; ++k) {
      if (k > 0) engine.advance();
      uint64_t clamps = 0;
      const ref::Matrix expected = ref::matrices(ref::decode(bank), rotations(engine), &clamps);
      const uint64_t before = engine.saturations();
      CHECK(engine.matrices() == expected) << "trial " << trial << " step " << k;
      CHECK_EQ(engine.saturations() - before, clamps) << "trial " << trial << " step " << k;
    }
  }
}

TEST(1, los_channel_lockstep_through_switch) {
  // Rayleigh profile from the power-up restart, Rician profile from a switch
  fce::ProfileBank rayleigh = scenario::quiet_profile(79);
  fce::ProfileBank rician = rician_profile(80);
  for (int j = 0; j < 4; ++j)
    for (int i = 0; i < 4; ++i)
      for (int l = 0; l < 6; ++l) {
        scenario::put_delay(rayleigh, j, i, l, uint32_t(3 * l + i));
        scenario::put_delay(rician, j, i, l, uint32_t(5 * l + j));
      }
  fce::ChannelModel model(check::table_dir());
  model.write_bank(0, rayleigh);
  model.write_bank(1, rician);
  model.accept_switch(10);
  ref::Channel reference({{rayleigh, 8, 0}, {rician, 18, 18}});
  const uint64_t wrong = scenario::lockstep(model, reference, 250 * 26, scenario::random_inputs(80, 20000));
  CHECK_EQ(wrong, uint64_t(0));
  CHECK_EQ(model.profile_start(), 18u);

  // The LOS phase restarts at psi at the profile start
  const ref::Matrix* h = model.matrix(18);
  CHECK(h != nullptr);
  if (h) CHECK(*h == reference.matrix(1, 18)) << "H[S] at step 0";
}

}  // namespace
