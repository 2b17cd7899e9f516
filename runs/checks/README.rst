.. ============================================================================
.. README.rst  Project checks and the bad inputs that make them fail
.. ============================================================================

===========================
Check Failure Record
===========================

1 Checks
========

Every check that the project writes was run once on a bad input and failed.
The table lists the input and the failure it gave.

====================  ==========================================  ============================================
Check                 Bad input                                   Failure seen
====================  ==========================================  ============================================
check_pins.py         ``tests/cases/pins_bad_*.lpf`` (six files)  each rejected with its expected message, also
                                                                  by ``--self-test`` in CI
pin_plan.py --check   an LPF edited by hand (mutant m003)         "outputs differ from the plan"
check_device.py       flow copies with speed 6, no package,       exit 1 on each (mutant m004 in CI)
                      CABGA381, two device flags
check_device.py       ``runs/ooc_link/run.sh`` of commit          "--lpf-allow-unconstrained is not allowed",
(runs/ and benches)   ``3c9e7e4``, with the unconstrained-pin     exit 1
                      waiver
check-tables          a table copy with one changed word          ``diff`` reports the file, make fails
check-docs            two run records with malformed tables       docutils error, make fails (both fixed)
lint                  ``tests/cases/link_lint_bad.sv``            three warnings, lint fails
model-test            the sine table one word short               "1024 words, expected 1025", 23 tests fail,
                                                                  run in every ``make model-test``
tb                    a corrupted expected sample, a noise level  both reported, run in every ``make tb`` as
                      one LSB high                                the selftest set
mutants               every mutation replaced by its original     "0 passed, 4 failed", exit 1
pnr_report.py         ``tests/cases/pnr_report_bad.json``         missed clock, exceeded and unlisted crossing,
                                                                  no promotion, exit 1, run by check-tools
fce_stats             a sine table entry raised by 40 LSB         oscillator error 8.3e-4 against 5.5e-4, exit 1
unit benches          planted faults in copies of each unit       every fault caught (unit run records)
release_rule.py       internal offsets of zero, and readings      "beyond the accepted skew" and "span 3
                      0 1 3 4                                     cycles, beyond the accepted skew", exit 1,
                                                                  run by check-tools
agreement.py          ``tests/cases/agreement_*.log``, two logs   "4 of 4 link lines differ between the
                      trained differently                         builds", exit 1, run by check-tools
model-digest          the digest file with one digest changed     "differs", exit 1, run in every
                                                                  ``make model-digest``
rician_profile.py     ``profile_rician_a.txt`` with one L word    "differs from the output of its command",
--check               changed                                     run in every ``make check-profiles``
arrival_cases.py      the case list with one arrival of           "line 17 of the block reads ...", exit 1,
--check               equal_arrival_14 moved by 1 ps              run by hand on 2026-12-21 and restored
rates checks          a busy limit of 400, one switch where four  rates_bad_busy_limit and
                      are required                                rates_switch_too_few fail as expected
check_regmap.py       ``tests/cases/regmap_moved.sv`` (TX_SLIPS   "TX_SLIPS: RTL 0x002A ..., interface 0x0021"
                      at 0x002A), the interface with TX_SLIPS     and "TX_SLIPS: interface 0x002B RO, package
                      at 0x002B                                   0x0021 RO", exit 1, run in every
                                                                  ``make check-regmap``
run_guide.py          ``tests/cases/user_guide_bad.rst``, a       "no output line like ..." and "exit code 1",
                      wrong output line and a failing command     "0 passed, 2 failed", run in every
                                                                  ``make host-sim``
sim_anchor.py         every wait of the bring-up a sleep of the   anchor maps and PLL B offset 8 against 4,
                      host (review finding R18)                   run in every ``make host-anchor``
====================  ==========================================  ============================================
