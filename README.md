# IME: inline memory encryption engine for one LPDDR5X channel

`ime` sits between the system fabric (north) and one x16 LPDDR5X-9600 channel
controller (south) and XORs every 64-byte line with a pad. The pad of each
16-byte block is AES-128, under one of six key slots, of a counter block
built from the block's physical address and the slot's nonce. Pads are kept
in a 128 KB four-way pad cache, so a write-back of a line that was read
earlier needs no new AES pass. The block is implemented flat on ASAP7 at
1.44 GHz, with about 80,000 cells and 44 SRAM macros, and is handed to chip
integration as a partition.

![Routed layout of release 1.0 (run 23, rebuilt by runs 26 and 32), on which release 1.1 adds one gate: pad macro rows north and south, the centre band between them, signal wires on M1 to M7 without the supply grid](doc/layout.png)

**ime5 revision 2.1, SIGNOFF PASS with the release bars, not yet
released**: revision 2.1 gates the clocks of `ime5`'s register banks and
places spare cells (section "ime5 revision 2.1"). `make signoff-ime5
SIGNOFF_FLAGS=--release` in a fresh clone of commit 5267330 built the
layouts (run 58) and, run again in the same clone after a full disk had
stopped its first sign-off, ended in SIGNOFF PASS for `signoff/ime5.toml`
in the func, shift and bist modes with every own check of `ime5` passing
(run 59). `ime5` draws 76.75 mW against release 2.0's 85.70 mW, within the
goal of 81.6 mW. Run 57, `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit 473ab1b, signed off release 1.1 again with every own check
passing, but failed on `ime5` (one net left open by the ECO stage, mended
in commit 2ce1142). The layouts of releases 1.0 and 1.1 are byte for byte
the same at both commits. Release 2.1, one `make signoff` run of both
configurations at one commit, has not been run yet. Release 2.0 builds
from its release commit 523186b (`git checkout 523186b && make signoff`).

**Release 2.0, SIGNOFF PASS**: release 2.0 adds the derivative `ime5`,
the same block at five round units on an outline of its own (section
"Derivative ime5"). It is commit 523186b, signed off by run 44: `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout rebuilt the layouts
of releases 1.0 and 1.1 byte for byte and the layout of `ime5` byte for byte
as run 41. It ended in SIGNOFF PASS with the release bars for both
`signoff/ime_eco.toml` (release 1.1) and `signoff/ime5.toml`, in the func,
shift and bist modes, and every own check of both passed. Later commits
add revision 2.1 of `ime5` and leave releases 1.0 and 1.1 as they were.

**Release 1.1, SIGNOFF PASS**: release 1.1 is commit a1c8db4, the first
functional ECO of the block, made on the routed layout of release 1.0. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it (run 32)
rebuilt the layout of release 1.0 byte for byte, ran the ECO stage on it,
and ended in SIGNOFF PASS for the ECO's configuration
(`signoff/ime_eco.toml`) in the func, shift and bist modes, with the frozen
check passing and every own check passing. Release 1.0 (commit 382cc35, run
26) still builds from the same checkout, and `make signoff-1.0` signs it off
with `signoff/ime.toml`. Run 44 signed off release 1.1 again beside
`ime5`.

## Release 1.1

Release 1.0 let a write hit that waited only for a south write credit keep
its pad macro reserved. Every fill for that macro then waited, and because
one refused fill stops every later fill, reads already sent south waited for
`s_wdata_ready`. The interface of release 1.0 made that safe by requiring the
controller to take write beats independently of write requests. Release 1.1
reserves a pad macro only in a cycle in which the write issues a beat, and
the interface now lets the controller wait for a write's request before it
takes that write's beats, as AXI allows a slave to do. A read whose request
has been sent south returns north without waiting for `s_wdata_ready`
(`doc/interface.rst`, section 2.2, which also lists the waits that remain
before a read is sent).

The change is a functional ECO on the frozen design. `rtl/`, `tb/`,
`constraints/` and the layout scripts of release 1.0 are unchanged, and make
still rebuilds its layout byte for byte. `eco/rtl.patch` (one line) and
`eco/tb.patch` (the bench cases and a unit bench of the pad generator) are
applied to a copy under `build/eco/`. `flow/eco_function.tcl` starts from the
routed database of release 1.0 and adds one gate, with every other cell
locked, then routes its three nets again and writes the GDS. The frozen check
found one cell added, none removed or moved, three nets routed again, and the
ports, pins, outline, placement, clock tree and M7 unchanged. Every timing
figure at SS and FF, power and IR equal those of release 1.0. The record is
`runs/eco1_release11.rst`, with a picture of the ECO's region.

The case first given for the change, a hang through a full read-return
buffer, does not occur on release 1.0, because the lookup keeps every read
within the buffer. The message model and the waves agree. The bench shows the
dependency instead: on release 1.0 no read returns while `s_wdata_ready` is
held low behind a waiting write, and a controller that also holds back
requests until its reads have returned hangs it (`make eco-bench-release`).
Release 1.1 passes both. The ring's recirculation, which the top-level bench
can no longer reach, is covered by `make pad-gen-bench`.

## Derivative ime5

Release 1.1 runs the pad generator's ring at two round units, which gives a
miss 0.2 pad blocks a cycle. `ime5` is release 1.1 at the planned five
units, which gives one block every two cycles. It is built from a copy of
release 1.1's patched sources in which the default of `ROUND_UNITS` is 5
(`make ime5-sources`), tested with release 1.1's bench, and laid out by the
release's stage scripts with the settings of `flow/ime5.tcl` in
`build/ime5/` (`mk/ime5.mk`). Its sign-off configuration is
`signoff/ime5.toml`, which includes the locked `signoff/ime5.limits.toml`.
The specification describes it in section 16.

It differs from release 1.1 in these ways:

- 109,354 synthesized cells against 79,813, and a core of 383.130 x 255.420
  um inside a die of 385.290 x 257.580 um (99,243.0 um2), by the same
  outline rule.
- The pad macros, pin channels, every pin and the M8 and M9 straps keep
  release 1.1's positions, so the block is a drop-in for the abutted
  controller and the top's grid. The extra width lies at the east end. The
  16 M7 channels keep their centres to half a track and grow from 123 to
  126 tracks, so that one third of the wider die stays reserved. `make
  ime5-check-dropin` compares the two layouts.
- The grid has a second set of M5 and M7 straps, and the global-route stage
  swaps SLVT cells with ample slack back to LVT until 25% of the cells are
  SLVT, because the repairs had left 29.5%.
- The ECO stage puts a buffer back on an input port whose buffer a repair
  had rebuilt into logic (`n_req_valid` in `ime5`). The release has no such
  port, and its layout is unchanged.

Three own checks come with it. `make ime5-pad-gen-bench` runs the locked
unit bench of the pad generator at five units. `make ime5-ring-check` binds
a monitor into the top-level bench that fails when a finished pad block waits
in the ring longer than 43 cycles or more than 32 reads are outstanding. `make
ime5-extra-bench` holds read misses in every south queue entry across fill
completions, which catches a mutant that survived the release bench at five
units. Each has a bad copy that must fail.

The next table gives each target against the figure measured on `ime5`.
Sign-off figures come from run 42, the whole sign-off of the layout of run
41, which ended in SIGNOFF PASS (`runs/ime5_derivative.rst`, section 6).
Run 44, the release run, rebuilt that layout byte for byte and gave the same
figures, and every check passed again with the release bars (section 8 of
that record).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 21 ps | 694 ps | +16.8 ps in func and bist, +198.3 ps in shift (recovery of `rst_n`; +446.8 ps on data) | run 42 sign-off slack |
| Hold, 8 ps, every mode and corner | 0 ps slack | +7.2 ps at FF, +19.9 ps at SS | run 42 sign-off slack |
| Port budgets, slew, capacitance, port buffers | every mode | met (run 40 missed the buffer of `n_req_valid`, given back in run 41) | run 42 sign-off constrained, electrical |
| Write hit, read hit latency | 6, 3 cycles | 6, 3 | run 42 sign-off bench |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read | run 42 sign-off bench |
| Miss throughput at five units | 0.495 blocks/cycle (0.5 to two decimals) | 0.499; 0.498 after the write holds, 0.503 during one | run 42 sign-off goals |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484, with injected faults found | run 42 sign-off bench |
| Gate-level simulation | pass | 24 of 24 | run 42 sign-off gatesim |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (the survivor of `rtl/ime_req_out.sv` is caught by `make ime5-extra-bench`) | runs 38 and 42 |
| Coverage of lines and branches | 90% | 99.4%, 99.0% | runs 38 and 42 |
| Sign-off size | about 110,000 synthesized cells | 109,354 synthesized, 128,767 placed | run 33, run 42 sign-off size |
| SLVT share | at most 28% | 25.0% | `make ime5-check-final`, run 41 |
| Outline, die area | 62%, 1.5:1, at most 99,243 um2 | 62.0%, 1.500, 99,243.0 um2 | run 42 sign-off goals |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 598, every chain flushed, no key bit on `scan_out` | `make ime5-check-final`, `make ime5-scan-sim`, run 41 |
| M7 reservation | one third of the tracks | 16 channels, 2,016 of 6,020 tracks, centres as release 1.1 | `make ime5-check-dropin`, `make ime5-views`, run 41 |
| Pins, pad macros, M8 and M9 | as release 1.1 | every one as release 1.1 | `make ime5-check-dropin`, run 41 |
| Clock tree (spec 12.4) | skew 40 ps, insertion 400 ps, SRAM offset 40 ± 20 ps | 20.7 ps, 394.9 ps, within 11.7 ps of the offset | `make ime5-check-clock`, run 41 |
| Router violations, unrouted nets | 0 | 0, 0 | run 41 route gate, run 42 sign-off routing |
| Static IR drop per rail | 2.5% | VDD 1.40%, VSS 1.32%; every pad BIST pass and the worst four pad macros at most 1.45% | run 42 sign-off ir, `make ime5-ir-bist` |
| Power at the workload | (none) | 85.7 mW, of which 45.5 mW SRAM | run 42 sign-off power |
| LVS, DRC, equivalence, crossings, clocks, sdc, exceptions | pass | pass (LVS with the SRAMs as black boxes, DRC on 203 of 1,014 windows) | run 42 sign-off |

![Round units of ime5 at placement, one colour each, interleaved in one block at the west end of the centre band (run 39)](doc/ime5_ring.png)

## ime5 revision 2.1

Release 2.0's `ime5` drew 85.70 mW at the sustained workload, of which the
standard cells drew 40.19 mW and their registers 20.78 mW, because only
2,816 of the 13,845 flops sat behind a clock gate (`doc/tables/ime5/power_2_0.rst`).
Revision 2.1 keeps the RTL, ports, pins, outline, pad macros, M7 channels
and targets of release 2.0 and changes the layout's base layers
(`doc/spec.rst`, section 17; records in `runs/ime5_power.rst`):

- Synthesis infers clock gates on the kit's ICGx2 for banks of 8 to 32
  bits, each enable built from every writer of the bank
  (`tools/synth_gating.tcl`): 289 gates on 6,401 flops, so 9,217 flops
  (66.6%) are gated. Banks loaded from a port or from an SRAM's read data
  in the read cycle keep their multiplexers, and `make ime5-gate-enables`
  shows that no gate's enable reads a port. The round units stay ungated,
  because their registers load in every cycle and have no enable.
- The scan stitch joins the gates' test enables to the scan enable and keeps
  the flops of each gate together on a chain, which cut the buffers on scan
  paths from 3,359 to 2,377.
- The tree builder copies each inferred gate next to the clusters of its
  bank (641 copies). The ECO stage balances the routed tree by threshold
  and size steps of its leaf cells before its repair, and once more by
  threshold steps alone on the final routes, followed by a setup repair
  that only changes threshold voltages.
- 77 clusters of 18 spare cells (1,386 cells, 1.1%) are placed on a grid of
  22.5 by 23.2 um, listed in `doc/tables/ime5/spare_cells.txt`. The
  integration notes, section 11.3, say how a metal-only fix uses them.

The next table gives each target against the figure measured on revision
2.1. Sign-off figures come from run 59, the whole sign-off with the release
bars of the layout that run 58 built from a clean checkout (SIGNOFF PASS,
29 checks passed, with the record of run 56), and the own checks ran on the
same layout in the same run.

| Target | Limit | Revision 2.1 (run 59) | Release 2.0 (run 42) |
|---|---|---|---|
| Power at the workload | at most 81.6 mW (standard cells 10% below release 2.0) | 76.75 mW, standard cells 31.21 mW | 85.70 mW, 40.19 mW |
| Setup at SS, 5% OCV, 21 ps | 694 ps | +16.7 ps in func and bist, +247.5 ps in shift | +16.8 ps, +198.3 ps |
| Hold, 8 ps, every mode and corner | 0 ps slack | +8.0 ps at FF, +22.8 ps at SS | +7.2 ps, +19.9 ps |
| Port budgets, slew, capacitance | every mode | met | met |
| Write hit, read hit latency | 6, 3 cycles | 6, 3 | 6, 3 |
| Hit throughput, each direction | 16 B/cycle | 16, 16 | 16, 16 |
| Miss throughput at five units | 0.495 blocks/cycle | 0.499; 0.498 and 0.503 around the write holds | the same |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484 | 20,484 |
| Gate-level simulation, mutants, coverage | pass; 85%, 70%; 90% | 24 of 24; 28 of 30, 20 of 20; 99.4% lines, 99.0% branches | the same counts |
| SLVT share | at most 28% | 24.8% | 25.0% |
| Scan | 24 chains, at most 600 flops | 24, longest 598, every chain flushed, no key bit on `scan_out` | 24, 598 |
| Clock tree, spec 12.4: insertion | 400 ps | 391.6 ps | 394.9 ps |
| Clock tree, spec 12.4: register skew | 40 ps | 32.2 ps | 20.7 ps |
| Clock tree, spec 12.4: SRAM offset | 40 ± 20 ps | within 16.3 ps | within 11.7 ps |
| Static IR drop per rail | 2.5% | VDD 1.10%, VSS 1.08%; BIST groups at most 1.17% | 1.40%, 1.32%; 1.45% |
| Drop-in: outline, pins, pad macros, M7, M8 and M9 | as release 1.1 | as release 1.1 (`make ime5-check-dropin`) | the same |
| Router violations, DRC, LVS, equivalence, crossings | pass | pass; `make ime5-eqcheck` proved | pass |

![Routed layout of ime5 revision 2.1 (run 58): the pad macro rows of release 1.1 with the extra width at the east end, signal wires on M1 to M7 without the supply grid](doc/ime5_layout.png)

![Clock gates and spare cells of ime5 revision 2.1 (run 58): inferred gates and their copies in red, the RTL's own gates in orange, spare cell clusters in blue](doc/ime5_gates.png)

## Targets and measured results

The next table gives each target of the specification against the figure
measured in run 32, the clean-checkout `make signoff` of release 1.1 at
commit a1c8db4, unless the row names another source. Every figure of
timing, power and IR equals that of release 1.0 (run 26). Runs are listed in
`runs/README.rst`, and short excerpts of the sign-off report are in
`runs/eco1_release11.rst`, with the worst paths in `runs/signoff_run24.rst`,
whose timing figures are the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | +23.0 ps in func and bist, +285.4 ps in shift; every corner met | sign-off slack |
| Hold, 8 ps, every mode and corner | 0 ps slack | +8.1 ps at FF, +22.1 ps at SS, in every mode | sign-off slack |
| Port budgets: north 310 ps, south 250 ps, APB 4 ns, scan 40% | every mode | constrained in func, shift and bist, all met | sign-off constrained, slack |
| Slew, capacitance, port buffers | Liberty limits | met in every mode | sign-off electrical |
| Write hit, request to ciphertext | 6 cycles | 6, also 1 to 60 cycles behind read misses | sign-off bench |
| Read data with a resident pad | 3 cycles | 3 | sign-off bench |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read | sign-off bench |
| Miss throughput at `ROUND_UNITS` = 2 | 0.2 blocks/cycle | 0.201; 0.200 while `s_wdata_ready` is held low for 400 cycles | sign-off bench |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484, with injected faults found | sign-off bench, gate-level too |
| Gate-level simulation, 12 runs on two netlists | pass | 24 of 24 | sign-off gatesim |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Coverage of lines and branches | 90% | 99.2% lines, 98.8% branches | sign-off coverage |
| Cells (planned size) | about 80,000 | 79,724 synthesized in release 1.0 (79,813 for the patched RTL), 96,970 placed with repair and hold buffers | sign-off size, placement |
| ECO: cells added, removed; nets routed again | 1, 0; 3 | 1, 0; 3, with ports, pins, outline, placement, clock tree and M7 unchanged | sign-off frozen, goals |
| SLVT share of cells | at most 28% | 26.2% (routed) | `make eco-check-final` |
| Starting utilization, aspect, die area | 62%, 1.5:1, at most 95,120 um2 | 62.0% at freeze, 1.500; die 95,119.8 um2 | frozen outline, sign-off goals |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 563, every chain flushed, no key bit on `scan_out` | `make eco-check-final`, `make eco-scan-sim` |
| M7 reservation | one third of the tracks | 16 channels, 1,968 of 5,894 tracks, no block shape in them | `make eco-check-final`, `make eco-views` |
| Clock tree (block limits, spec 12.4) | skew 40 ps, insertion 400 ps, SRAM offset 40 ± 20 ps | 21.5 ps, 362.2 ps, 20.9 to 44.7 ps | `make eco-check-clock` |
| Router violations, unrouted nets | 0 | 0, 0 | `make eco-check-route`, sign-off routing |
| Static IR drop per rail, fed at bumps | 2.5% | VDD 2.01%, VSS 1.80%; every pad BIST pass and the worst four pad macros at most 2.05% | sign-off ir, `make eco-ir-bist` |
| Power at the workload | (none) | 79.2 mW, of which 45.4 mW SRAM | sign-off power |
| LVS, equivalence, crossings, clocks, sdc, exceptions | pass | pass (LVS with the SRAMs as black boxes) | sign-off |
| DRC | no class beyond a stock block's | pass (198 windows of 988) | sign-off drc |

Figures from the SRAM macros rest on their abstract, typical-only views and
are estimates.

## RTL freeze

The RTL was frozen at commit 8fcfdf8 with the outline. The freeze moved to
commit a8e8386, the last RTL change, because a review of the frozen design
found that a write hit whose lookup fell on a tag write took 7 cycles against
the target of 6 (`doc/design_review.rst`, finding R23). The change announces
every tag write two cycles ahead and keeps `n_req_ready` low for the cycle
before it. It kept the outline: a core of 375.030 x 250.020 um inside a die
of 377.190 x 252.180 um (95,119.8 um2), which the frozen netlist of 8fcfdf8
filled to 62.0% (`doc/spec.rst`, section 13.1). From freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and the
coverage check runs in CI.

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the block off, and an open item stands in
`signoff/pending` with its reason (the list is empty). The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`. `build/` may be a link to a cache folder. The
block is a single level, so flat timing across a hierarchy does not apply to
it.

The make targets that an integrator uses are given in the next table, with
the time each took on this machine at its pinned thread count.

| Target | What it does | Threads | Time |
|---|---|---|---|
| `make ci` | the test command, which CI runs through `.ci/run` | 8 and 7 (layouts), `-j 8` (benches) | 27 min 53 s (run 51, `.ci/run` in a fresh clone of commit e470525 with an empty HOME; an IR check of 2 threads ran beside it) |
| `make signoff` | the layouts of release 1.0 and `ime5` side by side from a clean checkout, the ECO stage, the whole sign-off of `signoff/ime_eco.toml` and then of `signoff/ime5.toml`, each followed by its own checks; fails unless both give SIGNOFF PASS and every check passes | 8 and 7 (layouts), `-j 8` (sign-off, `SIGNOFF_WHOLE_JOBS`, default 8) | 3 h 39 min (run 44): layouts 13 min, release 1.1's sign-off 65 min and own checks 32 min, `ime5`'s sign-off 69 min and own checks 36 min; in run 57 the layouts took 16 min, release 1.1's sign-off 60 min and its own checks 23 min |
| `make signoff-1.1` | the same for release 1.1 alone | as above | 1 h 51 min (run 45, from a fresh clone on a machine shared with layout trials): layouts 18 min, sign-off 63 min, own checks 29 min |
| `make signoff-ime5` | the same for `ime5` alone, with release 1.1's layout for the drop-in check | as above | 2 h 7 min (runs 58 and 59, from a fresh clone): layouts 19 min, then 1 h 48 min for the sign-off (74 min) and the own checks (33 min); run 58 stopped on a full disk after its layouts, and run 59 repeated the command in the same clone |
| `make power-table` | power by component and by unit from a sign-off folder (`POWER_TABLE_SIGNOFF`, `POWER_TABLE_RUN`, `POWER_TABLE_OUT`), checked against the report's total | 1 | 10 s |
| `make ime5-gate-enables`, `ime5-ring-hops-clocked`, `ime5-scan-hold-buffers` | gate enable slacks and port input slacks placed and after the tree, ring hops after the tree and routed, buffers on scan paths | 7 | under 1 min each |
| `make ime5-clock-gate-table`, `ime5-spare-cell-table` | the generated tables of the gating plan and the spare cells (`LAYOUT_RUN=NN`) | 1 | seconds |
| `make signoff-1.0` | the same for release 1.0 alone, with `signoff/ime.toml` | 8, `-j 6` | 1 h 51 min (run 26) |
| `make eco-views` | hand-off views of both layouts (GDS, abstract LEF with its M7 read-back, Liberty and SPEF at SS and FF, netlist, SDC per mode, scan description), and the check that release 1.1's abstract equals release 1.0's | 4 | 5 min 19 s |
| `make ime5-views` | the same views of `ime5` in `build/ime5/views/`, with the M7 read-back and the comparison of the bist and func models | 4 | 2 min 51 s (on the layout of run 58, beside run 59's own checks) |
| `make eco-bench-release` | the bench cases of release 1.1 on the RTL of release 1.0, which must fail | 4 | 1 min |
| `make model` | reference model tests and the Murphi models, outside CI | 4 | 8 min |
| `make picture`, `make eco-picture` | placed and routed pictures, and the ECO's region, in `doc/` | 1 | 1 min each |

The test command, which CI runs through `.ci/run`, is:

    make ci

It first copies the patched sources. Three streams then run side by side:
the benches of releases 1.0 and 1.1 (the sign-off checks of lock, design,
bench, coverage and mutants of release 1.0, lock, design and bench of
release 1.1, the pad generator's unit bench and its bad copy), the benches
of `ime5` (lock, design and bench, the unit bench at five units, the ring
monitor and the fill-order bench, each with its bad copy), and the layouts:
release 1.0 and `ime5` by synthesis through detailed routing, their repair
stages on the routed layouts, at eight and seven threads, then the ECO
stage of release 1.1. Two check streams follow side by side. For the
releases they check placed timing in every mode, the floorplan and scan
targets on the placed and final layouts, the route gate, the clock tree,
the fast arcs, the scan inputs, the GDS, the scan shift against the
committed scan description, the four-state reset, the early constraints on
the placed DEF, equivalence of the routed netlist with the RTL, and the
ECO's route gate and equivalence. For `ime5` they check placed timing, the
ring hops, the gate enables and their bad copy, the floorplan and scan
targets, the route gate (pending keys `ime5_route_drc` and
`ime5_route_slack`), the clock tree, the drop-in comparison with its bad
copies, the scan shift, the early constraints and equivalence.

CI leaves to `make signoff` the whole sign-off of both configurations (an
hour each at eight jobs), the coverage and mutants of `ime5`, and the IR
check per pad macro group (`make eco-ir-bist`, `make ime5-ir-bist`),
because each needs the whole sign-off or its timing and would take CI far
past its aim. The coverage and mutants
of `ime5` stay out of CI because its RTL differs from release 1.1's by one
parameter only: the gates of revision 2.1 are inferred by synthesis.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the run, and
`SIGNOFF_FLAGS=--release` runs the release bars.

## Bench changes after release 1.0

The bench of release 1.0 (`tb/`) gained four checks after commit 382cc35,
and the scan simulation checks more registers. They belong to the
configuration of release 1.0, and runs 27 to 29 ran them on its layout.

- `test=ordering` holds the fill drain for 200 and 400 cycles so that
  finished pad blocks go round the ring (finding R22), then checks every
  line and the miss rate (0.201 pad blocks a cycle). Release 1.1 inverts
  this case (section "Release 1.1").
- `test=rdata_stall` holds a second read of a missing line behind a full
  read-return buffer while the first read's fill completes (`doc/models.rst`,
  section 4.1).
- `test=latency` judges the data and beat order of write hits behind an open
  write miss.
- The eviction tests of `test=latency` and `test=ordering` judge their
  victim. Lone writes must hit within the write hit bound on the lines
  expected resident, and miss on the expected victim.
- `make scan-sim` also requires the data registers of the write and read
  paths to read 0 after the forced clear.

Runs 27 and 28 passed the bench, coverage, gate-level and mutant checks of
`signoff/ime.toml` on these commits with the layout of run 26: 24 of 24
gate-level runs, lines 99.2% and branches 99.0% covered, 29 of 30 mutants
and 20 of 20 in control. Run 29 renewed that configuration's record with the
drain-stall figure, which runs 27 and 28 had not recorded. Until then a whole
run of it failed the record check. The SIGNOFF PASS of release 1.0 is that of
run 26 at 382cc35.

## Open items

- One mutant survives in both releases: the test enable of the write clock
  gate of write-data buffer macro 0, held at 0. It only removes clock edges
  at which the macro's write enable is low, so no port or register can
  differ (`doc/spec.rst`, section 15.2).
- The hang first given for the ECO does not occur on release 1.0 (section
  "Release 1.1"). The bench's hang case needs a controller that also holds
  back requests until its reads have returned, which a controller cannot see
  from its own ports; the message model deadlocks under the release rule only
  when one read more than the read-return buffer holds is let past the
  lookup.
- The 32-read bound that keeps reads from waiting for a read-return line in
  the south request queue (29 counted reads plus three in the lookup's
  stages) has no margin, and no assertion guards it.
- The bench has these gaps and weaknesses:
  - The write hold of `test=rdata_stall` needs 15 of its 20 reads back and
    saw 17. The inverted drain stall of `test=ordering` counts the returned
    reads but does not judge their rate.
  - The top-level bench no longer reaches the ring's recirculation; the unit
    bench does. That bench runs at two round units only, never asserts the
    key clear or a reset in mid-traffic, and bounds no block's time in the
    ring: with the fill port ready one cycle in 20, a block waited 12,080
    cycles in a probe.
  - A victim is judged by its first write beat taking more than 10 cycles,
    and a probe whose data came late is an error. That error has not been
    seen to fail. The pinned-way test judges no victim, because its victims
    follow the order in which pins are released.
  - After a case of the victim written behind its eviction, the ports cannot
    tell apart "the fifth line evicted the first, which came back and
    evicted the second" from "the fifth line evicted the second". A fresh
    set with the same history shows the first case.
  - The interface gives no latency bound for a write hit behind an open
    write miss, so only its data and beat order are judged.
  - The full-buffer case fails unless the read-return buffer is full at one
    of its releases, which depends on how many reads the lookup lets out and
    is not promised by the interface. In the RTL the lookup stops issuing at
    30 counted reads, so the second read waits ahead of its lookup rather
    than in stage 2 as in the model.
- On the ECO's bad netlist the equivalence checker ends undecided after its
  30-minute budget rather than with a counterexample, so `make
  eco-eqcheck-bad` shows that the netlist is not proved equal, not where it
  differs.
- The own IR check reads VDD up to 0.3 mV below sign-off, because it feeds
  the grid at squares of the strap width where sign-off feeds pin shapes.
- Every figure that rests on the SRAM macros uses their abstract,
  typical-only views and is an estimate.
- In the timing-model table of `ime5` the flat hold slack of the `apb_*`
  inputs reads n/a. The sign-off timing table keeps one worst path an
  endpoint, and in run 42 every endpoint that these inputs reach has a worse
  hold path from another start point, so their own slack is not in it.
- The ring monitor of `ime5` never sees a finished block go round the ring
  at the top level (worst wait 1 cycle against 43), so its wait bound is
  shown only on its bad copy. The 32 outstanding reads are reached with no
  margin, now watched by that monitor at five units.
- The mutant of `rtl/ime_req_out.sv` that survived the release bench at five
  units is caught only by `make ime5-extra-bench`, an own bench that
  sign-off does not count. The depth of 8 on which that bench relies is now
  stated in `doc/interface.rst`, section 2.6, but no bench checks the
  figures of that section (10 to 12 requests held, 32 write beats ahead of
  their requests), and the bench's failing windows sit about 6 cycles
  inside its sweep.
- `ime5` revision 2.1:
  - Release 2.1 has not been run as one `make signoff` of both
    configurations at one commit. Release 1.1 passed with the release bars
    in run 57 (commit 473ab1b) and `ime5` in runs 58 and 59 (commit
    5267330), whose layouts of releases 1.0 and 1.1 are the same byte for
    byte. Run 59's sign-off and own checks ran in the clone of run 58 after
    a full disk had stopped its first sign-off.
  - Setup slack in func and bist is +16.7 ps, 0.1 ps less than release
    2.0's +16.8 ps, on a pad store path that launches from a late RVT leaf
    buffer (`runs/ime5_power.rst`, section 9). The target of 694 ps is
    met.
  - The flow's route gate passed the open net of run 57, because the
    router's checks do not compare a routed wire with a pin that moved
    under it. Sign-off LVS found it, and the ECO stage now stops on any
    cell that changes more than its threshold voltage after routing.
  - The round units are not gated (`doc/spec.rst`, section 17.3), and they
    now draw the most of any unit (7.64 mW).
  - The clock network draws 2.40 mW more than in release 2.0, because the
    tree reaches 641 gate copies.
  - The spare cells sit on grid points outside the macros and halos, so the
    pad rows west of the centre have none in their pin channels
    (`doc/ime5_gates.png`).
  - `make ime5-eqcheck` proves the netlist after a script has merged the
    tree's gate copies into their originals and left out the spare cells.
    The script checks that each copy shares its original's enable, test
    enable and clock through buffers, but the merge itself is not proved.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ime` |
| `tb/` | top-level testbench, scan and four-state benches, macro simulation models (release 1.0) |
| `eco/` | RTL and test patches of release 1.1, applied to a copy by `make eco-sources` |
| `flow/ime5.tcl`, `mk/ime5*.mk` | settings and make targets of the derivative `ime5`; its tables are in `doc/tables/ime5/` |
| `model/`, `tests/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC for the func, shift and bist modes, and for the timing models |
| `flow/` | layout stages from floorplan to ECO and final, the functional ECO stage, views, pictures |
| `tools/` | tool command lines, synthesis script, tool notes |
| `scripts/` | own checks, GDS merge, power views, bump feeds, IR map, hand-off tables |
| `mk/` | make includes of the checks, views, power, tests, models, the ECO and the unit bench |
| `signoff/` | sign-off configurations of releases 1.0 and 1.1, locked limits, bump feeds, pending list |
| `doc/` | specification, interface, integration notes, design review, models, pictures, generated tables |
| `runs/` | run table, run records and the sign-off record |
