# IME: inline memory encryption engine for one LPDDR5X channel

`ime` sits between the system fabric (north) and one x16 LPDDR5X-9600 channel
controller (south) and XORs every 64-byte line with a pad. The pad of each
16-byte block is AES-128, under one of six key slots, of a counter block
built from the block's physical address and the slot's nonce. Pads are kept
in a 128 KB four-way pad cache, so a write-back of a line that was read
earlier needs no new AES pass. The block is implemented flat on ASAP7 at
1.44 GHz, with about 80,000 cells and 44 SRAM macros, and is handed to chip
integration as a partition. It comes in two configurations from one RTL: the
block at two round units (`ime`, `signoff/ime.toml`) and the derivative at
the planned five (`ime5`, `signoff/ime5.toml`).

![Routed layout of the two-unit block of release 2.2 (run 71): pad macro rows north and south, the centre band between them, signal wires on M1 to M7 without the supply grid](doc/layout.png)

**Release 2.2, signed off and released with the release bars**: both
configurations carry the repairs of section "Release 2.2". In a fresh clone of
commit f35e2f0, `make signoff` built both layouts (run 71), and `signoff run
--record` in that clone gave SIGNOFF PASS for `signoff/ime.toml` (run 72) and
`signoff/ime5.toml` (run 73) in the func, shift and bist modes. `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit 4bc3a44, whose code is
that of f35e2f0, rebuilt both layouts, gave SIGNOFF PASS with 29 checks
passed for each configuration, every figure of the record among them, and
every own check of both passed (run 76). The pins of both layouts differ from
release 1.1's (section "Release 2.2").
Later commits change only documents, the record and the generated tables.

The releases are listed in the next table. Each builds from its commit with
the command given, from a clean checkout.

| Release | Commit | Content | Command | Signed off |
|---|---|---|---|---|
| 1.0 | 382cc35 | the block at two round units | `make signoff` | run 26 |
| 1.1 | a1c8db4 | functional ECO 1 on release 1.0's layout (a write reserves its pad macro only when it issues) | `make signoff` | run 32 |
| 2.0 | 523186b | release 1.1 beside the derivative `ime5` | `make signoff` | run 44 |
| 2.1 | 5267330 | `ime5` revision 2.1, clock gating and spare cells, not released | `make signoff-ime5` | run 59 |
| 2.2 | f35e2f0 | repairs of the RTL and constraints, both configurations laid out anew | `make signoff` | runs 72 and 73, release bars run 76 |

## Release 2.2

Release 2.2 mends four faults of release 2.0 in the RTL and the constraints
that both configurations share (`doc/design_review.rst`, section 5). Each
has a bench case that fails on release 2.0's RTL and passes on the repaired
one (`make bench-before-repairs`).

- **BIST drain.** Each port ready is a flop loaded from the sequencer's
  previous state, so a port could take one transfer at the edge after the
  state that closed it. A write beat taken there hung the drain, and a
  request taken there started BIST with its line open. The close and start
  decisions now wait one cycle for that transfer (state BIST_CLOSING and
  `drain_settled` in `rtl/ime_core_ctrl.sv`), with no flop added. Cases in
  `test=bist_entry` and `test=random`.
- **Region attribute.** The lookup took EN with the range match at issue and
  SLOT one cycle later, so a `REGION_ATTR` write that changed both at once
  encrypted a line under a slot that neither value gives. The slot and the
  plaintext decision are now chosen before the issue edge and registered
  with the range match (`rtl/ime_lookup.sv`, five flops fewer). Case in
  `test=rotate`.
- **Reset assertion.** The synchronized resets assert through an
  asynchronous clear at any time in a cycle, and flops that they did not
  clear sampled them as data: `rst_n` alone could hang the APB port and
  `presetn` alone could land a torn register write. Every flop now takes its
  reset from a two-flop copy clocked in its own domain, and the
  asynchronous outputs drive only those copies and the port gates, which
  also gate the incoming valid and ready (`rtl/ime.sv`, six flops). An own
  bench, `make reset-skew-bench`, models a reset that reaches the bridge's
  flops and the register block at different edges.
- **BIST select.** Case analysis held `u_regs.bist_select`, so no path from
  it was timed at 694 ps although the bit is written under traffic. It is
  no longer held, and func and bist time the same paths.
- **Interface.** `doc/interface.rst` now states the drain after a tag walk or
  key rotation, the 2-cycle fall of `n_req_ready` in the drain, the 270
  cycles to open the ports after BIST, when clear-done falls, the write-hit
  latency's condition on older writes and when a buffered beat's space is
  freed.

The changes reach the netlist, so both configurations were laid out again
by the flow from `rtl/`, not by an ECO (`runs/repairs.rst`). The two-unit
block keeps release 1.0's outline and pin sides. Its pin stage places the
pins by the netlist, so 719 of the 763 pins lie elsewhere than in release
1.1 and release 2.0, on the same edges and layers (`doc/tables/pins.rst` of
run 71), and neither configuration is a drop-in for a top built around those
releases. `ime5`'s pins are those of the two-unit block. `ime5` keeps
revision 2.1's clock gating and spare cells. With the repaired RTL its placer
put the ring in the band's west half, and the pad read trees of the west
macros detoured round it (-25.6 ps). Global placement of `ime5` now aims at
the outline's utilization of 62% instead of 70%, and the ECO stage repairs
once more, with every move, where setup is still negative after the clock
balance on the final routes.

The ECO of release 1.1 (`eco/rtl.patch`, `flow/eco_function.tcl`,
`eco/eco.mk`, `signoff/ime_eco.toml`, `design_eco.json`) is no longer
built: its one-line patch is part of `rtl/`, and it runs at the commits of
releases 1.1 and 2.0. The locked bench `tb/` is patched by `eco/tb.patch` and
`tb/repairs.patch` in a copy under `build/src/` (`make sources`).

## Targets and measured results

The next table gives each target of the specification against the figure
measured on release 2.2. Sign-off figures come from runs 72 and 73, the
whole sign-off with `--record` of the layouts that run 71 built from a clean
checkout of commit f35e2f0, and the own checks ran on the same layouts (run
71 and, for the IR per pad macro group, after runs 72 and 73).
Short excerpts of the sign-off reports are in `runs/repairs.rst`.

| Target | Limit | `ime`, two units | `ime5`, five units |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | +27.6 ps in func and bist, +201.8 ps in shift | +20.0 ps in func and bist, +140.7 ps in shift |
| Hold, 8 ps, every mode and corner | 0 ps slack | +7.4 ps at FF, +21.3 ps at SS | +6.4 ps at FF, +21.7 ps at SS |
| Port budgets (north 310 ps, south 250 ps, APB 4 ns, scan 40%), slew, capacitance, port buffers | every mode | met | met |
| Write hit, read hit latency | 6, 3 cycles | 6, 3; write hits behind misses 6 | 6, 3; 6 |
| Hit throughput, each direction | 16 B/cycle | 16, 16 | 16, 16 |
| Miss throughput | 0.2 blocks/cycle at two units, 0.495 at five | 0.201; 0.202 after the write holds, 0.200 during one | 0.498; 0.498 and 0.507 |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484, injected faults found | 20,484 |
| Gate-level simulation, 12 runs on two netlists | pass | 24 of 24 | 24 of 24 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Coverage of lines and branches | 90% | 99.2%, 98.8% | 99.2%, 98.8% |
| Cells | about 80,000 (about 110,000 for `ime5`) | 79,568 synthesized, 95,673 placed | 104,556 synthesized, 126,382 placed |
| SLVT share | at most 28% | 21.6% | 25.0% |
| Outline, die area | 62%, 1.5:1; 95,120 and 99,243 um2 | 1.500, 95,119.8 um2 | 1.500, 99,243.0 um2 |
| Scan | 24 chains, at most 600 flops | 24, longest 563, every chain flushed, no key bit on `scan_out` | 24, longest 598, the same |
| M7 reservation | one third of the tracks | 16 channels, 1,968 of 5,894 tracks | 16 channels, 2,016 of 6,020 |
| Clock tree (spec 12.4) | skew 40 ps, insertion 400 ps, SRAM offset 40 ± 20 ps | 26.3 ps, 355.0 ps, within 15.4 ps | 31.3 ps, 392.5 ps, within 17.9 ps |
| Router violations, unrouted nets | 0 | 0, 0 | 0, 0 |
| Static IR drop per rail | 2.5% | VDD 1.93%, VSS 1.82%; pad BIST groups within 2.5% | VDD 1.27%, VSS 1.14%; pad BIST groups within 2.5% |
| Power at the workload | (none); at most 81.6 mW for `ime5` | 77.38 mW, of which 45.45 mW SRAM | 76.66 mW, of which 45.53 mW SRAM |
| LVS, equivalence, crossings, clocks, sdc, exceptions | pass | pass (LVS with the SRAMs as black boxes; `make eqcheck` proved) | pass (`make ime5-eqcheck` proved) |
| DRC | no class beyond a stock block's | pass (198 windows of 988) | pass (203 windows of 1,014) |
| Drop-in of `ime5` | pins, pad macros, M7, M8, M9 as the two-unit block | n/a | as the two-unit layout of the same run (`make ime5-check-dropin`) |

Figures from the SRAM macros rest on their abstract, typical-only views and
are estimates.

![Routed layout of ime5 in release 2.2 (run 71): the pad macro rows of the two-unit block with the extra width at the east end, signal wires on M1 to M7 without the supply grid](doc/ime5_layout.png)

## Derivative ime5

`ime5` is the block at five round units, which gives a miss one pad block
every two cycles against 0.2 a cycle at two units. It is built from a copy
of `rtl/` in which the default of `ROUND_UNITS` is 5 (`make ime5-sources`),
tested with the same bench, and laid out by the same stage scripts with the
settings of `flow/ime5.tcl` in `build/ime5/` (`mk/ime5.mk`). The
specification describes it in sections 16 and 17. It differs from the
two-unit block in these ways:

- A core of 383.130 x 255.420 um inside a die of 385.290 x 257.580 um
  (99,243.0 um2), by the same outline rule. The pad macros, pin channels,
  every pin and the M8 and M9 straps keep the positions of the two-unit
  block of the same release, so `ime5` is a drop-in beside the same
  controller and under the same top grid as that block. The
  extra width lies at the east end, and the 16 M7 channels keep their centres
  and grow from 123 to 126 tracks. `make ime5-check-dropin` compares the two
  layouts.
- The grid has a second set of M5 and M7 straps, and the global-route stage
  swaps SLVT cells with ample slack back to LVT until 25% of the cells are
  SLVT.
- Synthesis infers clock gates on the kit's ICGx2 for banks of 8 to 32 bits,
  each enable built from every writer of the bank (`tools/synth_gating.tcl`).
  Banks loaded from a port or from an SRAM's read data keep their
  multiplexers (`make ime5-gate-enables`), and the round units stay ungated.
  The scan stitch keeps the flops of each gate together on a chain, and the
  tree builder copies each gate next to the clusters of its bank.
- The ECO stage balances the routed clock tree by threshold and size steps
  of its leaf cells, and once more by threshold steps on the final routes.
- 77 clusters of 18 spare cells are placed on a grid of 22.5 by 23.2 um,
  listed in `doc/tables/ime5/spare_cells.txt`. The integration notes,
  section 11.3, say how a metal-only fix uses them.

Own checks of `ime5` beside those of the two-unit block: `make
ime5-pad-gen-bench` (the unit bench at five units), `make ime5-ring-check`
(a monitor that fails when a finished pad block waits in the ring longer
than 43 cycles or more than 32 reads are outstanding), `make
ime5-extra-bench` (read misses held in every south queue entry across fill
completions), `make ime5-check-dropin` and `make ime5-reset-skew-bench`. Each
has a bad copy or an old RTL on which it must fail.

![Clock gates and spare cells of ime5 (run 71): inferred gates and their copies in red, the RTL's own gates in orange, spare cell clusters in blue](doc/ime5_gates.png)

## RTL freeze

The RTL was frozen at commit 8fcfdf8 with the outline, and the freeze moved
to commit a8e8386 for a review finding on the write-hit latency
(`doc/design_review.rst`, finding R23). The outline is a core of 375.030 x
250.020 um inside a die of 377.190 x 252.180 um (95,119.8 um2), which the
frozen netlist filled to 62.0% (`doc/spec.rst`, section 13.1). An RTL change
needs a reason from a report, a review finding or a failing test. The
changes of releases 1.1 and 2.2 are listed above.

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
| `make ci` | the test command, which CI runs through `.ci/run` | 8 and 7 (layouts), `-j 8` (benches) | 21 min 35 s (run 70, `.ci/run` in a fresh clone of commit f35e2f0 with an empty HOME) |
| `make signoff` | both layouts side by side from a clean checkout, the whole sign-off of `signoff/ime.toml` and then of `signoff/ime5.toml`, each followed by its own checks; fails unless both give SIGNOFF PASS and every check passes | 8 and 7 (layouts), `-j 8` (sign-off, `SIGNOFF_WHOLE_JOBS`) | layouts 8 min (run 71); sign-off 41 min for `ime` (run 72) and 49 min for `ime5` (run 73); own checks about 6 min without the IR per pad macro group, which took 14 min for `ime`; 2 h 40 min in all with `--release` (run 76, beside other layout runs) |
| `make signoff-ime`, `make signoff-ime5` | the same for one configuration (`ime5` builds the two-unit layout too, for its drop-in check) | as above | not timed alone |
| `make bench-before-repairs` | the bench cases of the repairs and the reset skew bench on release 2.0's RTL from git, each of which must fail | 4 | 4 s |
| `make reset-skew-bench`, `make ime5-reset-skew-bench` | the reset skew bench on the RTL at two and five units | 4 | 2 s |
| `make views`, `make ime5-views` | hand-off views (GDS, abstract LEF with its M7 read-back, Liberty and SPEF at SS and FF, netlist, SDC per mode, scan description) in `build/views/` and `build/ime5/views/` | 4 | 1 min 23 s for `ime` (run 71's layout) |
| `make handoff-tables`, `make ime5-handoff-tables` | the generated tables of `doc/tables/` (`LAYOUT_RUN=NN SIGNOFF_RUN=NN`) | 4 | 1 min |
| `make power-table` | power by component and by unit from a sign-off folder, checked against the report's total | 1 | 10 s |
| `make ime5-gate-enables`, `ime5-ring-hops-clocked`, `ime5-scan-hold-buffers` | gate enable slacks and port input slacks, ring hops after the tree and routed, buffers on scan paths | 7 | under 1 min each |
| `make model` | reference model tests and the Murphi models, outside CI | 4 | 8 min |
| `make picture`, `make ime5-picture` | placed and routed pictures in `doc/` | 1 | 1 min each |

The test command, which CI runs through `.ci/run`, is:

    make ci

It first copies the sources and patches the bench. Three streams then run
side by side: the benches of the two-unit block (the sign-off checks of
lock, design, bench, coverage and mutants, the repairs' cases on release
2.0's RTL, the reset skew bench, and the pad generator's unit bench with its
bad copy), the benches of `ime5` (lock, design and bench, the reset skew
bench, the unit bench at five units, the ring monitor and the fill-order
bench, each with its bad copy), and the two layouts by synthesis through the
ECO stage, at eight and seven threads. Two check streams follow side by
side. For the two-unit block they check placed timing in every mode, the
floorplan and scan targets on the placed and final layouts, the route gate,
the clock tree, the fast arcs, the scan inputs, the GDS, the scan shift
against the committed scan description, the four-state reset, the early
constraints on the placed DEF and equivalence of the routed netlist with the
RTL. For `ime5` they check placed timing, the ring hops, the gate enables and
their bad copy, the floorplan and scan targets, the route gate, the clock
tree, the drop-in comparison with its bad copies, the scan shift, the early
constraints and equivalence.

CI leaves to `make signoff` the whole sign-off of both configurations (an
hour each at eight jobs), the coverage and mutants of `ime5`, whose RTL
differs from the two-unit block's by one parameter, and the IR check per pad
macro group (`make ir-bist`, `make ime5-ir-bist`), because each needs the
whole sign-off or its timing and would take CI far past its aim.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the run, and
`SIGNOFF_FLAGS=--release` runs the release bars.

## Open items

- The pins of both layouts differ from release 1.1's (section "Release 2.2").
  Placing the pins as release 1.1's pin list gives them kept the two-unit block
  within its limits, but the clock tree of `ime5` then reached 431.0 ps of
  insertion against 400 ps (runs 74 and 75), and that change was taken back.
  With BUFx16f allowed in the trunk, the same placement gives 362.8 ps after
  the tree (run 77), and both layouts with release 1.1's pins met every layout
  check, but sign-off read -4.6 ps of setup in `ime5` on an input path from
  `n_req_valid` where the flow read +2.5 ps (run 78). Its capture flop is
  clocked 48 ps before the mean register arrival to which the port budgets
  refer, and a last repair of the ECO stage gained only 0.1 ps (run 79), so the
  tree must keep the registers behind the ports near that mean. None of these
  changes is in the released layouts (`runs/repairs.rst`, section 7).
- In run 75 the routed-layout check of the two-unit block stopped tracing a
  chain at a clock inverter cell (CKINVDCx20) that repair had put on a
  flop's output, and reported 359 flops off the chains. Its tracer follows
  buffers, hold buffers and inverters only. The layouts that were signed off
  have no such cell on a chain.
- Setup slack of `ime5` is +20.0 ps, after its placement moved to the
  outline's utilization of 62% and the ECO stage's last repair
  (`runs/repairs.rst`, section 3); the flow itself ended at +7.8 ps.
- Four mutants survive in `ime5` and three in the two-unit block: the test
  enable of a buffer macro's write clock gate, the first flop of the south
  port gates' reset synchronizer held at 1, and the write-stream select of
  pad macro 4 held at 1 change nothing at the ports (`doc/spec.rst`, section
  15.2). The fourth, in `ime5`, is the fill completion of
  `rtl/ime_req_out.sv` that only `make ime5-extra-bench` catches, an own
  bench that sign-off does not count. That bench relies on the south queue
  depth of 8 stated in `doc/interface.rst`, section 2.6.
- The reset skew bench models the bridge's clk-half flops and the register
  block by name. It does not model the `pclk` half, a flop-by-flop split
  inside the register block, or metastability, and on the repaired RTL its
  model applies nothing, so there it is a sweep of each reset across every
  cycle of a transfer. The drain cases sweep fixed offsets around the edges
  at which the ports close, and no case starts the drain during the tag walk
  after a core reset.
- The input gates of the channel ports put the asynchronous reset on the
  data pins of the handshake flops behind them, all of which the clocked
  copy clears within three edges. That nothing escapes that window rests on
  reasoning and the bench's reset runs, not on a proof.
- The 32-read bound that keeps reads from waiting for a read-return line in
  the south request queue has no margin, and the ring monitor of `ime5` never
  sees a finished block go round the ring at the top level.
- The round units of `ime5` are not gated, the spare cells sit on grid points
  outside the macros and halos, and the merge of the tree's gate copies
  before `make ime5-eqcheck` is not proved.
- The own IR check reads VDD up to 0.3 mV below sign-off, because it feeds
  the grid at squares of the strap width where sign-off feeds pin shapes.
- Every figure that rests on the SRAM macros uses their abstract,
  typical-only views and is an estimate.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ime` |
| `tb/` | locked top-level bench, scan and four-state benches and macro models; the bench patch of release 2.2 and the own benches (reset skew, ring monitor, fill order) |
| `eco/` | the bench patch of release 1.1, and the ECO of release 1.1, which runs at its commits |
| `flow/ime5.tcl`, `mk/ime5*.mk` | settings and make targets of the derivative `ime5`; its tables are in `doc/tables/ime5/` |
| `model/`, `tests/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC for the func, shift and bist modes, and for the timing models |
| `flow/` | layout stages from floorplan to ECO and final, views, pictures |
| `tools/` | tool command lines, synthesis script, tool notes |
| `scripts/` | own checks, GDS merge, power views, bump feeds, IR map, hand-off tables |
| `mk/` | make includes of the bench copy, checks, views, power, tests, models, repairs and the unit bench |
| `signoff/` | sign-off configurations, locked limits, bump feeds, pending list |
| `doc/` | specification, interface, integration notes, design review, models, pictures, generated tables |
| `runs/` | run table, run records and the sign-off record |
