// ============================================================================
// stats.cpp  Long-run fading statistics of the coefficient engine
// ============================================================================

#include "fce_model.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <complex>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <thread>
#include <vector>

using fce::Coef;
using Complex = std::complex<double>;

namespace {

constexpr double kTwoPi = 6.283185307179586;
constexpr double kUpdateRate = 100000.0;
constexpr double kGainScale = 16384.0;
constexpr double kRotationScale = 65536.0;
constexpr double kEnvelopeStep = 0.005;
constexpr int kEnvelopeBins = 900;
constexpr int kSingleTapAmplitude = 65536;

const double kLevels[] = {1e-3, 1e-2, 0.1, 0.5, 0.9, 0.99, 0.999};
constexpr int kLevelCount = 7;

// ----------------------------------------------------------------------------
// Tolerances, fixed before the run
// ----------------------------------------------------------------------------

constexpr double kTolKsRayleigh    = 0.010;
constexpr double kTolKsSixteen     = 0.004;
constexpr double kTolPower         = 0.01;
constexpr double kTolAutocorrFast  = 0.02;
constexpr double kTolAutocorrSlow  = 0.02;
constexpr double kTolRhoRmsRatio   = 1.2;
constexpr double kTolRhoMaxRatio   = 1.2;
constexpr double kTolImproperRatio = 2.0;
constexpr double kTolSpatialFast   = 0.02;
constexpr double kTolSpatialSlow   = 0.03;
constexpr double kTolOscillator    = 5.5e-4;
constexpr double kTolGain          = 2.2e-3 + 0.5 / kGainScale;

// ----------------------------------------------------------------------------
// Run cases
// ----------------------------------------------------------------------------

struct Case {
  std::string name;
  double doppler_hz;
  bool correlated;
  int updates;
  int decimation;       // sample spacing in updates for every statistic
  int lags;             // autocorrelation lags in decimated samples
  int checked_seeds;    // seeds whose oscillators are compared with exact phases
  uint64_t seed_base;
};

struct Result {
  uint64_t samples = 0;
  std::vector<uint64_t> envelope = std::vector<uint64_t>(kEnvelopeBins + 1, 0);
  std::array<uint64_t, kLevelCount> below{};
  std::array<double, fce::kGains> power{};
  std::array<Complex, fce::kGains> pseudo{};
  std::vector<Complex> autocorr;                     // averaged over gains, normalized
  std::vector<Complex> gram = std::vector<Complex>(fce::kGains * fce::kGains);
  std::vector<Complex> covariance = std::vector<Complex>(256);   // averaged over taps
  double oscillator_error = 0;
  std::array<double, fce::kReanchorPeriod> error_by_age{};
  double gain_error = 0;
  uint64_t coef_saturations = 0;
  uint64_t gain_mismatches = 0;
};

struct Matrices {
  std::array<std::array<Complex, 4>, 4> rrx{}, rtx{};
};

// Exponential correlation, R[a][b] = rho^(b - a) above the diagonal
std::array<std::array<Complex, 4>, 4> exponential(Complex rho) {
  std::array<std::array<Complex, 4>, 4> r{};
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b)
      r[a][b] = (b >= a) ? std::pow(rho, b - a) : std::conj(std::pow(rho, a - b));
  return r;
}

// Lower Cholesky factor, R = L L^H
std::array<std::array<Complex, 4>, 4> cholesky(const std::array<std::array<Complex, 4>, 4>& r) {
  std::array<std::array<Complex, 4>, 4> l{};
  for (int i = 0; i < 4; ++i) {
    for (int j = 0; j <= i; ++j) {
      Complex sum = r[i][j];
      for (int k = 0; k < j; ++k) sum -= l[i][k] * std::conj(l[j][k]);
      l[i][j] = (i == j) ? Complex(std::sqrt(sum.real()), 0) : sum / l[j][j];
    }
  }
  return l;
}

Coef quantize(Complex value) {
  return Coef{int32_t(std::lround(value.real() * 65536)), int32_t(std::lround(value.imag() * 65536))};
}

Complex widen(Coef value, double scale) { return Complex(value.re / scale, value.im / scale); }

// LOS term as the engine adds it, e L rounded to 2^-16
Complex los_added(const fce::Wide& los) {
  return Complex(double(fce::rnd(los.re, 16)), double(fce::rnd(los.im, 16))) / 65536.0;
}

// a conj(b) and a b without the library's infinity handling, which is slow
inline Complex times_conj(Complex a, Complex b) {
  return Complex(a.real() * b.real() + a.imag() * b.imag(), a.imag() * b.real() - a.real() * b.imag());
}

inline Complex times(Complex a, Complex b) {
  return Complex(a.real() * b.real() - a.imag() * b.imag(), a.imag() * b.real() + a.real() * b.imag());
}

fce::ProfileBank make_bank(const Case& c, uint64_t seed, Matrices* loaded) {
  fce::ProfileBank bank;
  for (int l = 0; l < fce::kTaps; ++l) {
    fce::set_amplitude(bank, l, kSingleTapAmplitude);
    fce::set_doppler(bank, l, fce::doppler_increment(c.doppler_hz));
  }

  // Receive side Rrx = L, transmit side Rtx = L^H
  std::array<std::array<Complex, 4>, 4> rrx{}, rtx{};
  if (c.correlated) {
    const auto receive = cholesky(exponential(std::polar(0.8, kTwoPi / 8)));
    const auto transmit = cholesky(exponential(std::polar(0.5, -kTwoPi / 12)));
    for (int a = 0; a < 4; ++a)
      for (int b = 0; b < 4; ++b) {
        rrx[a][b] = receive[a][b];
        rtx[a][b] = std::conj(transmit[b][a]);
      }
  } else {
    for (int a = 0; a < 4; ++a) rrx[a][a] = rtx[a][a] = 1.0;
  }

  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b) {
      const Coef x = quantize(rrx[a][b]);
      const Coef y = quantize(rtx[a][b]);
      fce::set_rrx(bank, a, b, x);
      fce::set_rtx(bank, a, b, y);
      loaded->rrx[a][b] = widen(x, 65536);
      loaded->rtx[a][b] = widen(y, 65536);
    }
  fce::set_seed(bank, seed);
  return bank;
}

// ----------------------------------------------------------------------------
// One seed
// ----------------------------------------------------------------------------

Result run_seed(const Case& c, int index_of_seed) {
  const uint64_t seed = c.seed_base + index_of_seed;
  const bool check_oscillators = index_of_seed < c.checked_seeds;
  Matrices loaded;
  fce::CoefEngine engine(make_bank(c, seed, &loaded));
  Result result;

  const int lags = c.lags;
  const int ring = lags + 1;
  std::vector<Complex> history(size_t(fce::kGains) * 2 * ring);
  std::vector<Complex> lag_sum(size_t(fce::kGains) * ring);
  std::vector<uint64_t> lag_count(ring, 0);
  uint64_t decimated = 0;

  std::array<double, kLevelCount> level_square{};
  for (int v = 0; v < kLevelCount; ++v) level_square[v] = -std::log(1 - kLevels[v]);

  for (int k = 0; k < c.updates; ++k) {
    if (k > 0) engine.advance();
    const auto h = engine.matrices();
    const bool sampled = k % c.decimation == 0;
    if (!sampled && !check_oscillators) continue;

    // Oscillator and gain error against exact phases
    std::array<Complex, fce::kGains> g{};
    if (!c.correlated) {
      const auto gains = engine.gains();
      for (int index = 0; index < fce::kGains; ++index) {
        g[index] = widen(gains[index], kGainScale);
        const int l = index / 16, r = (index / 4) % 4, t = index % 4;
        if (h[fce::coefficient_index(r, t, l)] != gains[index]) ++result.gain_mismatches;
      }
    }

    if (check_oscillators) {
      for (int index = 0; index < fce::kGains; ++index) {
        Complex exact_gain = 0;
        for (int m = 0; m < fce::kSinusoids; ++m) {
          const int o = 16 * index + m;
          const double angle = kTwoPi * engine.phase(o) / 4294967296.0;
          const Complex exact(std::cos(angle), std::sin(angle));
          const double error = std::sqrt(std::norm(widen(engine.rotation(o), kRotationScale) - exact));
          const int last = (k >= m) ? k - ((k - m) % fce::kReanchorPeriod) : 0;
          const int age = std::min(k - last, fce::kReanchorPeriod - 1);
          result.oscillator_error = std::max(result.oscillator_error, error);
          result.error_by_age[age] = std::max(result.error_by_age[age], error);
          exact_gain += exact;
        }
        result.gain_error = std::max(result.gain_error, std::abs(g[index] - exact_gain / 4.0));
      }
    }

    if (!sampled) continue;

    if (c.correlated) {
      // Covariance of vec(H_l), u = 4 j + i
      for (int l = 0; l < fce::kTaps; ++l) {
        std::array<Complex, 16> v{};
        for (int u = 0; u < 16; ++u) v[u] = widen(h[fce::coefficient_index(u / 4, u % 4, l)], kGainScale);
        for (int u = 0; u < 16; ++u)
          for (int w = 0; w < 16; ++w) result.covariance[16 * u + w] += times_conj(v[u], v[w]);
      }
      ++result.samples;
      continue;
    }

    // Envelope, power and pseudo-power
    for (int index = 0; index < fce::kGains; ++index) {
      const double square = std::norm(g[index]);
      const double envelope = std::sqrt(square);
      const int bin = std::min(int(envelope / kEnvelopeStep), kEnvelopeBins);
      ++result.envelope[bin];
      for (int v = 0; v < kLevelCount; ++v)
        if (square < level_square[v]) ++result.below[v];
      result.power[index] += square;
      result.pseudo[index] += times(g[index], g[index]);
    }
    ++result.samples;

    // Cross-correlation of every gain pair
    for (int a = 0; a < fce::kGains; ++a)
      for (int b = a + 1; b < fce::kGains; ++b) result.gram[fce::kGains * a + b] += times_conj(g[a], g[b]);

    // Autocorrelation
    // Each sample is kept twice, so the lags read one contiguous run
    const int slot = int(decimated % ring);
    const int reach = int(std::min<uint64_t>(decimated, uint64_t(lags)));
    for (int index = 0; index < fce::kGains; ++index) {
      Complex* line = &history[size_t(index) * 2 * ring];
      Complex* sum = &lag_sum[size_t(index) * ring];
      line[slot] = line[slot + ring] = g[index];
      const Complex* newest = line + slot + ring;
      for (int tau = 0; tau <= reach; ++tau) sum[tau] += times_conj(g[index], newest[-tau]);
    }
    for (int tau = 0; tau <= reach; ++tau) ++lag_count[tau];
    ++decimated;
  }

  if (c.correlated) {
    for (auto& value : result.covariance) value /= double(result.samples) * fce::kTaps;
  } else {
    result.autocorr.assign(ring, 0);
    for (int index = 0; index < fce::kGains; ++index) {
      const Complex* sum = &lag_sum[size_t(index) * ring];
      const double zero = sum[0].real() / lag_count[0];
      for (int tau = 0; tau < ring; ++tau) result.autocorr[tau] += sum[tau] / double(lag_count[tau]) / zero;
    }
    for (auto& value : result.autocorr) value /= fce::kGains;
    for (int index = 0; index < fce::kGains; ++index) {
      result.power[index] /= result.samples;
      result.pseudo[index] /= double(result.samples);
    }
    for (auto& value : result.gram) value /= double(result.samples);
  }
  result.coef_saturations = engine.saturations();
  return result;
}

// ----------------------------------------------------------------------------
// Reference distributions
// ----------------------------------------------------------------------------

double rayleigh_cdf(double r) { return 1 - std::exp(-r * r); }

// CDF of |nu e^(j x) + (a/4) sum of 16 unit phasors|, all phases uniform
// (Kluyver), F(r) = r * integral of J1(r x) J0(nu x) J0(a x / 4)^16 dx
std::vector<double> phasor_cdf(const std::vector<double>& radius, double a, double nu, int threads) {
  const double step = 0.01;
  const int points = 6000;
  std::vector<double> kernel(points + 1);
  for (int n = 0; n <= points; ++n)
    kernel[n] = std::pow(std::cyl_bessel_j(0.0, a * n * step / 4), 16) * std::cyl_bessel_j(0.0, nu * n * step);

  std::vector<double> cdf(radius.size());
  std::atomic<size_t> next{0};
  auto worker = [&]() {
    for (size_t index = next++; index < radius.size(); index = next++) {
      const double r = radius[index];
      double sum = 0;
      for (int n = 0; n <= points; ++n) {
        const double weight = (n == 0 || n == points) ? 1 : (n % 2 ? 4 : 2);
        sum += weight * std::cyl_bessel_j(1.0, r * n * step) * kernel[n];
      }
      cdf[index] = std::min(1.0, r * sum * step / 3);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto& thread : pool) thread.join();
  return cdf;
}

// CDF of |(1/4) sum of 16 unit phasors| with independent uniform phases,
// the case a = 1, nu = 0 of phasor_cdf (J0(0) is exactly 1)
std::vector<double> sixteen_phasor_cdf(const std::vector<double>& radius, int threads) {
  return phasor_cdf(radius, 1.0, 0.0, threads);
}

// ----------------------------------------------------------------------------
// Reporting helpers
// ----------------------------------------------------------------------------

struct Spread {
  double mean = 0, error = 0;
};

Spread spread(const std::vector<double>& values) {
  Spread s;
  if (values.empty()) return s;
  for (double v : values) s.mean += v;
  s.mean /= values.size();
  double square = 0;
  for (double v : values) square += (v - s.mean) * (v - s.mean);
  if (values.size() > 1) s.error = std::sqrt(square / (values.size() - 1) / values.size());
  return s;
}

class Report {
 public:
  explicit Report(const std::string& path) : file_(path) {}

  void line(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char buffer[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    std::fputs(buffer, stdout);
    std::fputc('\n', stdout);
    file_ << buffer << '\n';
  }

  void check(const std::string& name, double value, double limit, const char* unit = "") {
    const bool pass = value <= limit;
    if (!pass) ++misses_;
    line("  %-44s %11.4g  limit %9.4g %-4s %s", name.c_str(), value, limit, unit, pass ? "pass" : "MISS");
  }

  int misses() const { return misses_; }

 private:
  std::ofstream file_;
  int misses_ = 0;
};

// ----------------------------------------------------------------------------
// Per-case summaries
// ----------------------------------------------------------------------------

void summarize_identity(Report& report, const Case& c, const std::vector<Result>& results,
                        const std::vector<double>& grid, const std::vector<double>& sixteen,
                        const std::string& out) {
  const size_t seeds = results.size();
  const double periods = c.updates * c.doppler_hz / kUpdateRate;
  uint64_t samples = 0;
  for (const auto& r : results) samples += r.samples * fce::kGains;

  report.line("%s", "");
  report.line("case %s: fd = %g Hz, identity Rrx and Rtx, a = 1, %zu seeds x 96 gains, %d updates each",
              c.name.c_str(), c.doppler_hz, seeds, c.updates);
  report.line("  realizations %zu, Doppler periods per realization %.0f, gain samples %llu",
              seeds * fce::kGains, periods, (unsigned long long)samples);

  // Envelope
  std::vector<double> cdf(grid.size(), 0);
  std::vector<std::vector<double>> per_seed(grid.size());
  for (const auto& r : results) {
    uint64_t cumulative = 0;
    for (size_t n = 0; n < grid.size(); ++n) {
      cumulative += r.envelope[n];
      const double value = double(cumulative) / (r.samples * fce::kGains);
      per_seed[n].push_back(value);
    }
  }
  double ks_rayleigh = 0, ks_sixteen = 0, ks_error = 0, at_rayleigh = 0, at_sixteen = 0;
  for (size_t n = 0; n < grid.size(); ++n) {
    const Spread s = spread(per_seed[n]);
    cdf[n] = s.mean;
    const double d1 = std::fabs(s.mean - rayleigh_cdf(grid[n]));
    const double d2 = std::fabs(s.mean - sixteen[n]);
    if (d1 > ks_rayleigh) { ks_rayleigh = d1; at_rayleigh = grid[n]; }
    if (d2 > ks_sixteen) { ks_sixteen = d2; at_sixteen = grid[n]; }
    ks_error = std::max(ks_error, s.error);
  }

  report.line("  envelope CDF at Rayleigh quantiles (standard error from the seed spread)");
  report.line("    %-9s %-9s %-12s %-12s %-10s", "F_ray", "r", "F_model", "std error", "F_model/F_ray");
  for (int v = 0; v < kLevelCount; ++v) {
    std::vector<double> values;
    for (const auto& r : results) values.push_back(double(r.below[v]) / (r.samples * fce::kGains));
    const Spread s = spread(values);
    report.line("    %-9g %-9.4f %-12.6f %-12.2e %.4f", kLevels[v], std::sqrt(-std::log(1 - kLevels[v])),
                s.mean, s.error, s.mean / kLevels[v]);
  }
  report.line("  largest CDF standard error over the grid %.2e", ks_error);
  report.check("KS distance to Rayleigh (at r = " + std::to_string(at_rayleigh).substr(0, 5) + ")",
               ks_rayleigh, kTolKsRayleigh);
  report.check("KS distance to 16-phasor sum (at r = " + std::to_string(at_sixteen).substr(0, 5) + ")",
               ks_sixteen, kTolKsSixteen);

  // Power
  std::vector<double> powers, improper;
  for (const auto& r : results) {
    double p = 0;
    for (int g = 0; g < fce::kGains; ++g) {
      p += r.power[g];
      improper.push_back(std::abs(r.pseudo[g]) / r.power[g]);
    }
    powers.push_back(p / fce::kGains);
  }
  const Spread power = spread(powers);
  report.line("  mean power E|G|^2 = %.5f, standard error %.1e", power.mean, power.error);
  report.check("|E|G|^2 - 1|", std::fabs(power.mean - 1), kTolPower);

  // Cross-correlation
  double within_max = 0, within_square = 0, across_max = 0, across_square = 0;
  uint64_t within_count = 0, across_count = 0;
  for (const auto& r : results) {
    for (int a = 0; a < fce::kGains; ++a)
      for (int b = a + 1; b < fce::kGains; ++b) {
        const double rho = std::abs(r.gram[fce::kGains * a + b]) / std::sqrt(r.power[a] * r.power[b]);
        if (a / 16 == b / 16) {
          within_max = std::max(within_max, rho);
          within_square += rho * rho;
          ++within_count;
        } else {
          across_max = std::max(across_max, rho);
          across_square += rho * rho;
          ++across_count;
        }
      }
  }
  const double within_rms = std::sqrt(within_square / within_count);
  const double across_rms = std::sqrt(across_square / across_count);
  report.line("  gain cross-correlation |rho|, %llu pairs within a tap, %llu pairs across taps",
              (unsigned long long)within_count, (unsigned long long)across_count);
  report.line("    within a tap: largest %.4f, rms %.4f", within_max, within_rms);
  report.line("    across taps (statistical reference): largest %.4f, rms %.4f", across_max, across_rms);
  report.line("    effective independent samples per realization 1/rms^2 = %.0f", 1 / (across_rms * across_rms));
  report.check("within-tap rms |rho| / across-tap rms", within_rms / across_rms, kTolRhoRmsRatio);
  report.check("within-tap largest |rho| / across-tap largest", within_max / across_max, kTolRhoMaxRatio);

  double improper_square = 0, improper_max = 0;
  for (double v : improper) {
    improper_square += v * v;
    improper_max = std::max(improper_max, v);
  }
  const double improper_rms = std::sqrt(improper_square / improper.size());
  report.line("  pseudo-power |E[G^2]| / E|G|^2 per realization: rms %.4f, largest %.4f", improper_rms,
              improper_max);
  report.check("rms pseudo-power / across-tap rms |rho|", improper_rms / across_rms, kTolImproperRatio);

  // Autocorrelation
  const int lags = c.lags;
  double worst = 0, worst_lag = 0, worst_se = 0, imag = 0;
  std::ofstream table(out + "/autocorr_" + c.name + ".csv");
  table << "lag_updates,fd_tau,model_re,model_im,std_error,j0\n";
  for (int tau = 0; tau <= lags; ++tau) {
    std::vector<double> re;
    double im = 0;
    for (const auto& r : results) {
      re.push_back(r.autocorr[tau].real());
      im += r.autocorr[tau].imag();
    }
    im /= seeds;
    const Spread s = spread(re);
    const double x = c.doppler_hz * tau * c.decimation / kUpdateRate;
    const double j0 = std::cyl_bessel_j(0.0, kTwoPi * x);
    table << tau * c.decimation << ',' << x << ',' << s.mean << ',' << im << ',' << s.error << ',' << j0 << '\n';
    if (std::fabs(s.mean - j0) > worst) {
      worst = std::fabs(s.mean - j0);
      worst_lag = x;
      worst_se = s.error;
    }
    imag = std::max(imag, std::fabs(im));
  }
  report.line("  autocorrelation to %d updates (%.1f Doppler periods), averaged over gains and seeds",
              lags * c.decimation, lags * c.decimation * c.doppler_hz / kUpdateRate);
  report.line("    %-10s %-10s %-10s %-10s", "fd tau", "model", "J0", "std error");
  for (double x : {0.1, 0.25, 0.383, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0}) {
    const int tau = int(std::lround(x * kUpdateRate / c.doppler_hz / c.decimation));
    if (tau > lags) continue;
    std::vector<double> re;
    for (const auto& r : results) re.push_back(r.autocorr[tau].real());
    const Spread s = spread(re);
    const double actual = c.doppler_hz * tau * c.decimation / kUpdateRate;
    report.line("    %-10.3f %-10.4f %-10.4f %-10.1e", actual, s.mean, std::cyl_bessel_j(0.0, kTwoPi * actual), s.error);
  }
  report.line("    largest error at fd tau = %.3f, its standard error %.1e; largest |imaginary part| %.1e",
              worst_lag, worst_se, imag);
  report.check("largest |R(tau) - J0(2 pi fd tau)|", worst,
               c.doppler_hz > 100 ? kTolAutocorrFast : kTolAutocorrSlow);

  // Envelope table
  std::ofstream envelope(out + "/envelope_" + c.name + ".csv");
  envelope << "r,model_cdf,rayleigh_cdf,sixteen_phasor_cdf\n";
  for (size_t n = 0; n < grid.size(); n += 4)
    envelope << grid[n] << ',' << cdf[n] << ',' << rayleigh_cdf(grid[n]) << ',' << sixteen[n] << '\n';
}

void summarize_oscillators(Report& report, const Case& c, const std::vector<Result>& results) {
  double worst = 0, gain = 0;
  std::array<double, fce::kReanchorPeriod> by_age{};
  uint64_t saturations = 0, mismatches = 0;
  for (const auto& r : results) {
    worst = std::max(worst, r.oscillator_error);
    gain = std::max(gain, r.gain_error);
    for (int a = 0; a < fce::kReanchorPeriod; ++a) by_age[a] = std::max(by_age[a], r.error_by_age[a]);
    saturations += r.coef_saturations;
    mismatches += r.gain_mismatches;
  }
  const double steps = double(std::min<size_t>(results.size(), size_t(c.checked_seeds))) * c.updates * fce::kOscillators;
  report.line("  oscillator error over %.3g oscillator steps, by updates since the last anchor (LSB of 2^-16)",
              steps);
  std::string ages;
  for (int a = 0; a < fce::kReanchorPeriod; ++a) {
    char text[16];
    std::snprintf(text, sizeof text, " %.1f", by_age[a] * kRotationScale);
    ages += text;
  }
  report.line("   %s", ages.c_str());
  report.check("largest |z - exp(j 2 pi p / 2^32)|", worst, kTolOscillator);
  report.check("largest |G - exact sum| (section 5.5 bound)", gain, kTolGain);
  report.line("  coefficient clamps %llu, H differing from G %llu", (unsigned long long)saturations,
              (unsigned long long)mismatches);
}

void summarize_correlated(Report& report, const Case& c, const std::vector<Result>& results) {
  Matrices loaded;
  make_bank(c, 0, &loaded);
  const size_t seeds = results.size();

  // Expected covariance, Kronecker of Rrx Rrx^H and conj(Rtx^H Rtx)
  std::array<std::array<Complex, 4>, 4> receive{}, transmit{};
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b)
      for (int k = 0; k < 4; ++k) {
        receive[a][b] += loaded.rrx[a][k] * std::conj(loaded.rrx[b][k]);
        transmit[a][b] += std::conj(loaded.rtx[k][a]) * loaded.rtx[k][b];
      }

  double worst = 0, worst_se = 0;
  std::vector<Complex> mean(256);
  for (int u = 0; u < 16; ++u)
    for (int w = 0; w < 16; ++w) {
      std::vector<double> re, im;
      for (const auto& r : results) {
        re.push_back(r.covariance[16 * u + w].real());
        im.push_back(r.covariance[16 * u + w].imag());
      }
      const Spread sr = spread(re), si = spread(im);
      mean[16 * u + w] = Complex(sr.mean, si.mean);
      const Complex expected = receive[u / 4][w / 4] * std::conj(transmit[u % 4][w % 4]);
      const double error = std::abs(mean[16 * u + w] - expected);
      if (error > worst) {
        worst = error;
        worst_se = std::hypot(sr.error, si.error);
      }
    }

  // Receive E[H H^H] and transmit E[H^H H], each normalized to a unit mean diagonal
  std::array<std::array<Complex, 4>, 4> hh{}, hhh{};
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b)
      for (int k = 0; k < 4; ++k) {
        hh[a][b] += mean[16 * (4 * a + k) + (4 * b + k)];
        hhh[a][b] += std::conj(mean[16 * (4 * k + a) + (4 * k + b)]);
      }
  auto normalized_error = [](const std::array<std::array<Complex, 4>, 4>& x,
                             const std::array<std::array<Complex, 4>, 4>& y) {
    double tx = 0, ty = 0, worst_entry = 0;
    for (int a = 0; a < 4; ++a) {
      tx += x[a][a].real();
      ty += y[a][a].real();
    }
    for (int a = 0; a < 4; ++a)
      for (int b = 0; b < 4; ++b) worst_entry = std::max(worst_entry, std::abs(x[a][b] * 4.0 / tx - y[a][b] * 4.0 / ty));
    return worst_entry;
  };

  report.line("%s", "");
  report.line("case %s: fd = %g Hz, loaded Rrx = chol(R_rx), Rtx = chol(R_tx)^H, %zu seeds x 6 taps, %d updates",
              c.name.c_str(), c.doppler_hz, seeds, c.updates);
  report.line("  R_rx exponential, rho = 0.8 exp(j pi/4); R_tx exponential, rho = 0.5 exp(-j pi/6)");
  report.line("  achieved E[H H^H] (normalized), row 0 and row 1:");
  for (int a = 0; a < 2; ++a) {
    double tx = 0;
    for (int d = 0; d < 4; ++d) tx += hh[d][d].real();
    report.line("    %+.4f%+.4fj  %+.4f%+.4fj  %+.4f%+.4fj  %+.4f%+.4fj", (hh[a][0] * 4.0 / tx).real(),
                (hh[a][0] * 4.0 / tx).imag(), (hh[a][1] * 4.0 / tx).real(), (hh[a][1] * 4.0 / tx).imag(),
                (hh[a][2] * 4.0 / tx).real(), (hh[a][2] * 4.0 / tx).imag(), (hh[a][3] * 4.0 / tx).real(),
                (hh[a][3] * 4.0 / tx).imag());
  }
  report.line("  loaded Rrx Rrx^H row 0: %+.4f%+.4fj  %+.4f%+.4fj  %+.4f%+.4fj  %+.4f%+.4fj", receive[0][0].real(),
              receive[0][0].imag(), receive[0][1].real(), receive[0][1].imag(), receive[0][2].real(),
              receive[0][2].imag(), receive[0][3].real(), receive[0][3].imag());
  report.line("  largest covariance error standard error %.1e", worst_se);
  const double limit = c.doppler_hz > 100 ? kTolSpatialFast : kTolSpatialSlow;
  report.check("E[H H^H] vs Rrx Rrx^H, largest entry error", normalized_error(hh, receive), limit);
  report.check("E[H^H H] vs Rtx^H Rtx, largest entry error", normalized_error(hhh, transmit), limit);
  report.check("16x16 covariance vs Kronecker, largest error", worst, limit);
}

// ============================================================================
// Line-of-sight cases
// ============================================================================

// Tap l carries K-factor kLosK[l] and a LOS line at kLosHz[l]. Every tap has
// unit power per port pair and the diffuse Doppler of the case.
const double kLosK[fce::kTaps]   = {0, 1, 10, 1, 1, 10};
const double kLosHz[fce::kTaps]  = {0, 0, 0, 500, -500, 1000};
const double kArrivalDeg[fce::kTaps]   = {15, 25, 35, 45, 55, 65};
const double kDepartureDeg[fce::kTaps] = {-40, -28, -16, -4, 8, 20};

constexpr int kLosBlocks = 16;
constexpr double kTolLosLineFrequency = 0.01;     // Hz
constexpr double kTolLosLinePower     = 0.02;
constexpr double kTolLosLinePhase     = 0.05;     // rad rms
constexpr double kTolLosMirror        = 0.01;
constexpr double kTolLosPhasor        = 1.1;      // LSB of 2^-16
constexpr double kTolLosBudget        = 1.0;      // error over its bound

struct LosCase {
  std::string name;
  double doppler_hz;
  bool correlated;
  int updates;
  int lags;
  int checked_seeds;
  uint64_t seed_base;
};

struct LosTap {
  std::vector<uint64_t> envelope = std::vector<uint64_t>(kEnvelopeBins + 1, 0);
  double power = 0;
  std::array<Complex, 16> line{};                   // H demodulated at +f_los
  std::array<Complex, 16> mirror{};                 // H demodulated at -f_los
  std::array<std::array<Complex, kLosBlocks>, 16> block{};
  std::vector<Complex> autocorr;                    // diffuse part, normalized, averaged over entries
  std::vector<Complex> covariance = std::vector<Complex>(256);   // diffuse part over a_l
  double diffuse_power = 0;
};

struct LosResult {
  uint64_t samples = 0;
  std::array<LosTap, fce::kTaps> tap{};
  uint64_t phase_mismatches = 0;
  double phasor_error = 0;                          // LSB of 2^-16
  double budget_ratio = 0;                          // largest error over its bound
  double budget_error = 0;                          // LSB of 2^-14
  uint64_t budget_points = 0;
  uint64_t coef_saturations = 0;
};

struct LosLoad {
  Matrices matrices;
  std::array<double, fce::kTaps> amplitude{};                          // a_l
  std::array<std::array<Complex, 16>, fce::kTaps> los{};               // L_l, u = 4 r + t
  std::array<int32_t, fce::kTaps> increment{};                        // Phi_l
};

fce::ProfileBank make_los_bank(const LosCase& c, uint64_t seed, LosLoad* load) {
  Case base{c.name, c.doppler_hz, c.correlated, c.updates, 1, 0, 0, c.seed_base};
  fce::ProfileBank bank = make_bank(base, seed, &load->matrices);

  // Host rule: a_l^2 = P / (K + 1), |L|^2 = P K / (K + 1) with P = 1
  for (int l = 0; l < fce::kTaps; ++l) {
    const uint32_t amplitude = uint32_t(std::lround(65536.0 / std::sqrt(kLosK[l] + 1)));
    fce::set_amplitude(bank, l, amplitude);
    load->amplitude[l] = amplitude / 65536.0;
    const int32_t increment = fce::los_increment(kLosHz[l]);
    fce::set_los_increment(bank, l, increment);
    load->increment[l] = increment;

    const double magnitude = std::sqrt(kLosK[l] / (kLosK[l] + 1));
    const double arrival = std::sin(kArrivalDeg[l] * kTwoPi / 360);
    const double departure = std::sin(kDepartureDeg[l] * kTwoPi / 360);
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t) {
        const Coef value = quantize(std::polar(magnitude, kTwoPi / 2 * (r * arrival + t * departure)));
        fce::set_los(bank, l, r, t, value);
        load->los[l][4 * r + t] = widen(value, 65536);
      }
  }
  return bank;
}

inline Complex turns(uint32_t phase) {
  const double angle = kTwoPi * phase / 4294967296.0;
  return Complex(std::cos(angle), std::sin(angle));
}

LosResult run_los_seed(const LosCase& c, int index_of_seed) {
  const uint64_t seed = c.seed_base + index_of_seed;
  const bool check_budget = index_of_seed < c.checked_seeds;
  LosLoad load;
  const fce::ProfileBank bank = make_los_bank(c, seed, &load);
  fce::CoefEngine engine(bank);
  const fce::Profile profile = fce::decode_profile(bank);
  const auto psi = fce::los_phases(seed);
  LosResult result;

  const int lags = c.lags;
  const int ring = lags + 1;
  std::vector<Complex> history(size_t(fce::kGains) * 2 * ring);
  std::vector<Complex> lag_sum(size_t(fce::kGains) * ring);
  std::vector<uint64_t> lag_count(ring, 0);
  const int block_length = c.updates / kLosBlocks;

  for (int k = 0; k < c.updates; ++k) {
    if (k > 0) engine.advance();
    const auto h = engine.matrices();

    for (int l = 0; l < fce::kTaps; ++l) {
      LosTap& tap = result.tap[l];

      // Exact phase accumulator and the table phasor
      const uint32_t phase = engine.los_phase(l);
      if (phase != psi[l] + uint32_t(k) * uint32_t(profile.los_increment[l])) ++result.phase_mismatches;
      const fce::CS phasor = engine.los_phasor(l);
      const Complex exact = turns(phase);
      result.phasor_error = std::max({result.phasor_error, std::fabs(phasor.c - 65536 * exact.real()),
                                      std::fabs(phasor.s - 65536 * exact.imag())});

      // Nominal rotation without psi, so the line keeps the phase of psi
      const Complex rotation = turns(uint32_t(k) * uint32_t(load.increment[l]));
      const int block = std::min(k / block_length, kLosBlocks - 1);

      std::array<std::array<Coef, 4>, 4> product{};
      if (check_budget && k % 16 == 0) product = engine.product_b(l);

      for (int u = 0; u < 16; ++u) {
        const int r = u / 4, t = u % 4;
        const Coef entry = h[fce::coefficient_index(r, t, l)];
        const Complex value = widen(entry, kGainScale);
        const fce::Wide los = fce::los_product(phasor, profile.los[l][r][t]);
        const Complex diffuse = value - los_added(los);

        const double square = std::norm(value);
        ++tap.envelope[std::min(int(std::sqrt(square) / kEnvelopeStep), kEnvelopeBins)];
        tap.power += square;
        tap.diffuse_power += std::norm(diffuse);
        tap.line[u] += times_conj(value, rotation);
        tap.mirror[u] += times(value, rotation);
        tap.block[u][block] += times_conj(value, rotation);

        if (!c.correlated) {
          Complex* line = &history[size_t(16 * l + u) * 2 * ring];
          const int slot = int(uint64_t(k) % ring);
          line[slot] = line[slot + ring] = diffuse;
        }

        // Error against the exact diffuse product and exact phasor, per part
        if (check_budget && k % 16 == 0) {
          const double a = profile.amplitude[l];
          const Coef lr = profile.los[l][r][t];
          const double ideal_re = 4 * a * product[r][t].re / 262144.0 +
                                  (lr.re * exact.real() - lr.im * exact.imag()) / 4.0;
          const double ideal_im = 4 * a * product[r][t].im / 262144.0 +
                                  (lr.im * exact.real() + lr.re * exact.imag()) / 4.0;
          const double bound = 0.625 + 1.1 * (std::abs(lr.re) + std::abs(lr.im)) / 262144.0;
          const double error = std::max(std::fabs(entry.re - ideal_re), std::fabs(entry.im - ideal_im));
          result.budget_error = std::max(result.budget_error, error);
          result.budget_ratio = std::max(result.budget_ratio, error / bound);
          ++result.budget_points;
        }
      }

      if (c.correlated) {
        std::array<Complex, 16> v{};
        for (int u = 0; u < 16; ++u) {
          const Coef entry = h[fce::coefficient_index(u / 4, u % 4, l)];
          const fce::Wide los = fce::los_product(phasor, profile.los[l][u / 4][u % 4]);
          v[u] = (widen(entry, kGainScale) - los_added(los)) / load.amplitude[l];
        }
        for (int u = 0; u < 16; ++u)
          for (int w = 0; w < 16; ++w) tap.covariance[16 * u + w] += times_conj(v[u], v[w]);
      }
    }

    // Autocorrelation of the diffuse parts
    if (!c.correlated) {
      const int slot = int(uint64_t(k) % ring);
      const int reach = std::min(k, lags);
      for (int index = 0; index < fce::kGains; ++index) {
        const Complex* newest = &history[size_t(index) * 2 * ring] + slot + ring;
        Complex* sum = &lag_sum[size_t(index) * ring];
        for (int tau = 0; tau <= reach; ++tau) sum[tau] += times_conj(newest[0], newest[-tau]);
      }
      for (int tau = 0; tau <= reach; ++tau) ++lag_count[tau];
    }
    ++result.samples;
  }

  const double n = double(result.samples);
  for (int l = 0; l < fce::kTaps; ++l) {
    LosTap& tap = result.tap[l];
    tap.power /= n * 16;
    tap.diffuse_power /= n * 16;
    for (int u = 0; u < 16; ++u) {
      tap.line[u] /= n;
      tap.mirror[u] /= n;
      for (auto& value : tap.block[u]) value /= double(block_length);
    }
    if (c.correlated) {
      for (auto& value : tap.covariance) value /= n;
    } else {
      tap.autocorr.assign(ring, 0);
      for (int u = 0; u < 16; ++u) {
        const Complex* sum = &lag_sum[size_t(16 * l + u) * ring];
        const double zero = sum[0].real() / lag_count[0];
        for (int tau = 0; tau < ring; ++tau) tap.autocorr[tau] += sum[tau] / double(lag_count[tau]) / zero / 16.0;
      }
    }
  }
  result.coef_saturations = engine.saturations();
  return result;
}

// ----------------------------------------------------------------------------
// Reference: Rice CDF and the ideal 16-phasor sum with a fixed phasor
// ----------------------------------------------------------------------------

// Rice CDF for unit mean power and K-factor K, by Simpson integration of the
// density over [0, r]
std::vector<double> rice_cdf(const std::vector<double>& radius, double k) {
  const double nu = std::sqrt(k / (k + 1));
  const double sigma2 = 0.5 / (k + 1);
  auto density = [&](double r) {
    const double x = r * nu / sigma2;
    // I0(x) exp(-x) keeps the product finite for large x
    const double scaled = (x < 500) ? std::cyl_bessel_i(0.0, x) * std::exp(-x) : 1 / std::sqrt(kTwoPi * x);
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

// ----------------------------------------------------------------------------
// LOS summaries
// ----------------------------------------------------------------------------

void summarize_los_identity(Report& report, const LosCase& c, const std::vector<LosResult>& results,
                            const std::vector<double>& grid, int threads, const std::string& out) {
  const size_t seeds = results.size();
  LosLoad load;
  make_los_bank(c, c.seed_base, &load);

  report.line("%s", "");
  report.line("case %s: diffuse fd = %g Hz, identity Rrx and Rtx, unit tap power, %zu seeds x 16 entries per tap, "
              "%d updates each", c.name.c_str(), c.doppler_hz, seeds, c.updates);

  for (int l = 0; l < fce::kTaps; ++l) {
    const double k = kLosK[l];
    report.line("%s", "");
    report.line(" tap %d: K = %g, f_los = %+g Hz (Phi = %d), a_l = %.5f, |L| = %.5f", l, k, kLosHz[l],
                load.increment[l], load.amplitude[l], std::abs(load.los[l][0]));

    // Envelope against Rice and against the ideal 16-phasor sum with a fixed phasor
    const auto rice = rice_cdf(grid, k);
    const auto ideal = phasor_cdf(grid, load.amplitude[l], std::abs(load.los[l][0]), threads);
    std::vector<double> cdf(grid.size());
    double ks_rice = 0, ks_ideal = 0, at_rice = 0, at_ideal = 0, worst_se = 0;
    std::vector<std::vector<double>> per_seed(grid.size());
    for (const auto& r : results) {
      uint64_t cumulative = 0;
      for (size_t n = 0; n < grid.size(); ++n) {
        cumulative += r.tap[l].envelope[n];
        per_seed[n].push_back(double(cumulative) / (r.samples * 16));
      }
    }
    for (size_t n = 0; n < grid.size(); ++n) {
      const Spread s = spread(per_seed[n]);
      cdf[n] = s.mean;
      worst_se = std::max(worst_se, s.error);
      if (std::fabs(s.mean - rice[n]) > ks_rice) { ks_rice = std::fabs(s.mean - rice[n]); at_rice = grid[n]; }
      if (std::fabs(s.mean - ideal[n]) > ks_ideal) { ks_ideal = std::fabs(s.mean - ideal[n]); at_ideal = grid[n]; }
    }
    double ks_reference = 0;
    for (size_t n = 0; n < grid.size(); ++n) ks_reference = std::max(ks_reference, std::fabs(ideal[n] - rice[n]));
    report.line("  envelope: largest CDF standard error %.2e, ideal 16-phasor sum is %.4f from Rice", worst_se,
                ks_reference);
    report.check("KS distance to Rice (at r = " + std::to_string(at_rice).substr(0, 5) + ")", ks_rice,
                 kTolKsRayleigh);
    report.check("KS distance to 16-phasor + LOS (at r = " + std::to_string(at_ideal).substr(0, 5) + ")",
                 ks_ideal, kTolKsSixteen);
    std::vector<double> powers, diffuse;
    for (const auto& r : results) {
      powers.push_back(r.tap[l].power);
      diffuse.push_back(r.tap[l].diffuse_power);
    }
    const Spread power = spread(powers), diffuse_power = spread(diffuse);
    report.line("  power E|H|^2 = %.5f (std error %.1e), diffuse %.5f, expected %.5f and %.5f", power.mean,
                power.error, diffuse_power.mean, load.amplitude[l] * load.amplitude[l] + std::norm(load.los[l][0]),
                load.amplitude[l] * load.amplitude[l]);
    report.check("|E|H|^2 - 1|", std::fabs(power.mean - 1), kTolPower);

    std::ofstream envelope(out + "/envelope_tap" + std::to_string(l) + ".csv");
    envelope << "r,model_cdf,rice_cdf,phasor_los_cdf\n";
    for (size_t n = 0; n < grid.size(); n += 4)
      envelope << grid[n] << ',' << cdf[n] << ',' << rice[n] << ',' << ideal[n] << '\n';

    // LOS line
    if (k > 0) {
      double power_sum = 0, mirror_sum = 0, phase_worst = 0, phase_square = 0;
      std::vector<double> frequencies;
      int count = 0;
      for (size_t s = 0; s < seeds; ++s) {
        const auto& tap = results[s].tap[l];
        const uint32_t psi = fce::los_phases(c.seed_base + s)[l];
        for (int u = 0; u < 16; ++u) {
          const Complex expected = load.los[l][u] * turns(psi);
          power_sum += std::norm(tap.line[u]) / std::norm(expected);
          mirror_sum += std::norm(tap.mirror[u]) / std::norm(expected);
          const double phase = std::arg(times_conj(tap.line[u], expected));
          phase_worst = std::max(phase_worst, std::fabs(phase));
          phase_square += phase * phase;

          // Phase slope over the blocks, least squares
          double sx = 0, sy = 0, sxx = 0, sxy = 0;
          for (int b = 0; b < kLosBlocks; ++b) {
            const double y = std::arg(times_conj(tap.block[u][b], expected));
            sx += b; sy += y; sxx += b * b; sxy += b * y;
          }
          const double slope = (kLosBlocks * sxy - sx * sy) / (kLosBlocks * sxx - sx * sx);
          const double hz = slope / kTwoPi / ((c.updates / kLosBlocks) / kUpdateRate);
          frequencies.push_back(hz);
          ++count;
        }
      }
      const Spread frequency = spread(frequencies);
      const double quantized = load.increment[l] * kUpdateRate / 4294967296.0;
      report.line("  LOS line: Phi gives %.6f Hz, measured offset %+.2e Hz (std error %.1e), line power over |L|^2 "
                  "%.4f", quantized, frequency.mean, frequency.error, power_sum / count);
      report.check("|line frequency - f_los| (Hz)", std::fabs(quantized + frequency.mean - kLosHz[l]),
                   kTolLosLineFrequency);
      report.check("|line power / |L|^2 - 1|", std::fabs(power_sum / count - 1), kTolLosLinePower);
      report.line("  line phase against arg L + psi: largest error %.4f rad", phase_worst);
      report.check("rms line phase error (rad)", std::sqrt(phase_square / count), kTolLosLinePhase);
      if (kLosHz[l] != 0) report.check("mirror line at -f_los over |L|^2", mirror_sum / count, kTolLosMirror);
    }

    // Diffuse autocorrelation against Clarke
    double worst = 0, worst_lag = 0, worst_se_lag = 0, imag = 0;
    std::ofstream table(out + "/autocorr_tap" + std::to_string(l) + ".csv");
    table << "lag_updates,fd_tau,model_re,model_im,std_error,j0\n";
    for (int tau = 0; tau <= c.lags; ++tau) {
      std::vector<double> re;
      double im = 0;
      for (const auto& r : results) {
        re.push_back(r.tap[l].autocorr[tau].real());
        im += r.tap[l].autocorr[tau].imag();
      }
      im /= seeds;
      const Spread s = spread(re);
      const double x = c.doppler_hz * tau / kUpdateRate;
      const double j0 = std::cyl_bessel_j(0.0, kTwoPi * x);
      table << tau << ',' << x << ',' << s.mean << ',' << im << ',' << s.error << ',' << j0 << '\n';
      if (std::fabs(s.mean - j0) > worst) {
        worst = std::fabs(s.mean - j0);
        worst_lag = x;
        worst_se_lag = s.error;
      }
      imag = std::max(imag, std::fabs(im));
    }
    report.line("  diffuse autocorrelation: largest error at fd tau = %.3f, its standard error %.1e, largest "
                "|imaginary part| %.1e", worst_lag, worst_se_lag, imag);
    report.check("largest |R(tau) - J0(2 pi fd tau)|", worst, kTolAutocorrFast);
  }
}

void summarize_los_correlated(Report& report, const LosCase& c, const std::vector<LosResult>& results) {
  LosLoad load;
  make_los_bank(c, c.seed_base, &load);
  const auto& loaded = load.matrices;
  std::array<std::array<Complex, 4>, 4> receive{}, transmit{};
  for (int a = 0; a < 4; ++a)
    for (int b = 0; b < 4; ++b)
      for (int k = 0; k < 4; ++k) {
        receive[a][b] += loaded.rrx[a][k] * std::conj(loaded.rrx[b][k]);
        transmit[a][b] += std::conj(loaded.rtx[k][a]) * loaded.rtx[k][b];
      }

  report.line("%s", "");
  report.line("case %s: diffuse fd = %g Hz, loaded Rrx = chol(R_rx), Rtx = chol(R_tx)^H, %zu seeds per tap, "
              "%d updates", c.name.c_str(), c.doppler_hz, results.size(), c.updates);
  report.line("  diffuse part H - e L divided by a_l, against the Kronecker form of the loaded matrices");
  for (int l = 0; l < fce::kTaps; ++l) {
    double worst = 0, worst_se = 0;
    std::vector<Complex> mean(256);
    for (int u = 0; u < 16; ++u)
      for (int w = 0; w < 16; ++w) {
        std::vector<double> re, im;
        for (const auto& r : results) {
          re.push_back(r.tap[l].covariance[16 * u + w].real());
          im.push_back(r.tap[l].covariance[16 * u + w].imag());
        }
        const Spread sr = spread(re), si = spread(im);
        mean[16 * u + w] = Complex(sr.mean, si.mean);
        const Complex expected = receive[u / 4][w / 4] * std::conj(transmit[u % 4][w % 4]);
        const double error = std::abs(mean[16 * u + w] - expected);
        if (error > worst) {
          worst = error;
          worst_se = std::hypot(sr.error, si.error);
        }
      }
    report.line(" tap %d: K = %g, f_los = %+g Hz, largest covariance error standard error %.1e", l, kLosK[l],
                kLosHz[l], worst_se);
    report.check("16x16 covariance vs Kronecker, largest error", worst, kTolSpatialFast);
  }
}

void summarize_los_budget(Report& report, const std::vector<LosResult>& results) {
  uint64_t mismatches = 0, points = 0, saturations = 0;
  double phasor = 0, ratio = 0, error = 0;
  for (const auto& r : results) {
    mismatches += r.phase_mismatches;
    phasor = std::max(phasor, r.phasor_error);
    ratio = std::max(ratio, r.budget_ratio);
    error = std::max(error, r.budget_error);
    points += r.budget_points;
    saturations += r.coef_saturations;
  }
  report.line("  LOS phase accumulator against psi + s Phi mod 2^32: %llu mismatches", (unsigned long long)mismatches);
  report.check("LOS phase accumulator mismatches", double(mismatches), 0);
  report.check("largest LOS phasor error (LSB of 2^-16)", phasor, kTolLosPhasor);
  report.line("  H against 4 a B + L exp(j 2 pi p / 2^32), %llu parts: largest error %.3f LSB of 2^-14",
              (unsigned long long)points, error);
  report.check("largest H error over its bound 0.625 + 1.1 (|Lr| + |Li|) / 2^18", ratio, kTolLosBudget);
  report.line("  coefficient clamps %llu", (unsigned long long)saturations);
}

int run_los(const std::string& out, int threads, int seeds, int updates) {
  const auto start = std::chrono::steady_clock::now();
  const std::vector<LosCase> cases = {
      {"los", 1000, false, updates, 300, 4, 0x5000},
      {"los_corr", 1000, true, updates, 0, 4, 0x6000},
  };

  std::vector<std::vector<LosResult>> results(cases.size(), std::vector<LosResult>(seeds));
  std::atomic<size_t> next{0};
  const size_t tasks = cases.size() * size_t(seeds);
  auto worker = [&]() {
    for (size_t t = next++; t < tasks; t = next++) {
      const size_t which = t / size_t(seeds);
      const int seed = int(t % size_t(seeds));
      results[which][seed] = run_los_seed(cases[which], seed);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto& thread : pool) thread.join();

  std::vector<double> grid;
  for (int n = 1; n <= kEnvelopeBins; ++n) grid.push_back(n * kEnvelopeStep);

  Report report(out + "/stats.txt");
  report.line("fce_stats --los: %d seeds per case, %d threads", seeds, threads);
  summarize_los_identity(report, cases[0], results[0], grid, threads, out);
  report.line("%s", "");
  report.line("case %s: phase accumulator, phasor and H error", cases[0].name.c_str());
  summarize_los_budget(report, results[0]);
  summarize_los_correlated(report, cases[1], results[1]);
  report.line("%s", "");
  report.line("case %s: phase accumulator, phasor and H error", cases[1].name.c_str());
  summarize_los_budget(report, results[1]);

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  report.line("%s", "");
  report.line("misses %d, wall time %.0f s", report.misses(), seconds);
  return report.misses() ? 1 : 0;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
  std::string tables = "rtl/tables";
  std::string out = "runs/model_stats";
  int threads = int(std::max(1u, std::thread::hardware_concurrency()));
  int seeds = 40;
  int fast_updates = 1 << 17;
  int slow_updates = 1 << 20;
  bool los = false;

  for (int a = 1; a < argc; ++a) {
    const std::string arg = argv[a];
    auto value = [&]() -> std::string {
      if (a + 1 >= argc) {
        std::fprintf(stderr, "missing value for %s\n", arg.c_str());
        std::exit(2);
      }
      return argv[++a];
    };
    if (arg == "--tables") tables = value();
    else if (arg == "--out") out = value();
    else if (arg == "--threads") threads = std::stoi(value());
    else if (arg == "--seeds") seeds = std::stoi(value());
    else if (arg == "--fast-updates") fast_updates = std::stoi(value());
    else if (arg == "--slow-updates") slow_updates = std::stoi(value());
    else if (arg == "--los") los = true;
    else {
      std::fprintf(stderr, "usage: fce_stats [--los] [--tables DIR] [--out DIR] [--threads N] [--seeds N]"
                           " [--fast-updates N] [--slow-updates N]\n");
      return 2;
    }
  }

  try {
    fce::load_tables(tables);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "fce_stats: %s\n", error.what());
    return 2;
  }

  // The LOS cases run the fast length
  if (los) return run_los(out, threads, seeds, fast_updates);

  const auto start = std::chrono::steady_clock::now();
  const std::vector<Case> cases = {
      {"fast", 1000, false, fast_updates, 1, 300, seeds, 0x1000},
      {"slow", 10, false, slow_updates, 50, 600, 10, 0x2000},
      {"fast_corr", 1000, true, fast_updates, 1, 0, 0, 0x3000},
      {"slow_corr", 10, true, slow_updates, 50, 0, 0, 0x4000},
  };

  // Every (case, seed) is one task, longest first
  struct Task {
    size_t case_index;
    int seed;
  };
  std::vector<Task> tasks;
  for (size_t c : {1, 3, 0, 2})
    for (int s = 0; s < seeds; ++s) tasks.push_back({c, s});
  std::vector<std::vector<Result>> results(cases.size(), std::vector<Result>(seeds));

  std::atomic<size_t> next{0};
  auto worker = [&]() {
    for (size_t t = next++; t < tasks.size(); t = next++) {
      const Case& c = cases[tasks[t].case_index];
      results[tasks[t].case_index][tasks[t].seed] = run_seed(c, tasks[t].seed);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto& thread : pool) thread.join();

  std::vector<double> grid;
  for (int n = 1; n <= kEnvelopeBins; ++n) grid.push_back(n * kEnvelopeStep);
  const auto sixteen = sixteen_phasor_cdf(grid, threads);

  Report report(out + "/stats.txt");
  report.line("fce_stats: %d seeds per case, %d threads", seeds, threads);
  report.line("16-phasor reference: F(0.835) = %.5f, KS distance to Rayleigh %.4f", sixteen[166],
              [&]() {
                double worst = 0;
                for (size_t n = 0; n < grid.size(); ++n)
                  worst = std::max(worst, std::fabs(sixteen[n] - rayleigh_cdf(grid[n])));
                return worst;
              }());
  for (size_t c = 0; c < cases.size(); ++c) {
    if (cases[c].correlated) {
      summarize_correlated(report, cases[c], results[c]);
    } else {
      summarize_identity(report, cases[c], results[c], grid, sixteen, out);
      summarize_oscillators(report, cases[c], results[c]);
    }
  }

  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  report.line("%s", "");
  report.line("misses %d, wall time %.0f s", report.misses(), seconds);
  return report.misses() ? 1 : 0;
}
