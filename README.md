# IME: inline memory encryption engine for one LPDDR5X channel

**Release 1.0, SIGNOFF PASS**: release 1.0 is commit 382cc35. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it (run 26) ended
in SIGNOFF PASS with the release bars in the func, shift and bist modes, and
every own check passed. The run rebuilt the layout of runs 23 and 24 byte
for byte, and `make views` built every hand-off view from it with its checks
passing. Later commits change only the testbench, the scan simulation's list
of cleared registers and documents (runs 27 and 28, section "After the
release").

`ime` sits between the system fabric (north) and one x16 LPDDR5X-9600 channel
controller (south) and XORs every 64-byte line with a pad. The pad of each
16-byte block is AES-128, under one of six key slots, of a counter block
built from the block's physical address and the slot's nonce. Pads are kept
in a 128 KB four-way pad cache, so a write-back of a line that was read
earlier needs no new AES pass. The block is implemented flat on ASAP7 at
1.44 GHz, with about 80,000 cells and 44 SRAM macros, and is handed to chip
integration as a partition.

![Routed layout of run 23, which run 26 rebuilt: pad macro rows north and south, the centre band between them, signal wires on M1 to M7 without the supply grid](doc/layout.png)

## Targets and measured results

The next table gives each target of the specification against the figure
measured in run 26, the clean-checkout `make signoff` of release 1.0 at
commit 382cc35, unless the row names another source. Runs are listed in
`runs/README.rst`, and short excerpts of the sign-off report are in
`runs/release_run26.rst`, with the worst paths in `runs/signoff_run24.rst`,
whose layout and figures are the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | +23.0 ps in func and bist, +285.4 ps in shift; every corner met | sign-off slack |
| Hold, 8 ps, every mode and corner | 0 ps slack | +8.1 ps at FF, +22.1 ps at SS, in every mode | sign-off slack |
| Port budgets: north 310 ps, south 250 ps, APB 4 ns, scan 40% | every mode | constrained in func, shift and bist, all met | sign-off constrained, slack |
| Slew, capacitance, port buffers | Liberty limits | met in every mode | sign-off electrical |
| Write hit, request to ciphertext | 6 cycles | 6, also 1 to 60 cycles behind read misses | sign-off bench |
| Read data with a resident pad | 3 cycles | 3 | sign-off bench |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read | sign-off bench |
| Miss throughput at `ROUND_UNITS` = 2 | 0.2 blocks/cycle | 0.201 | sign-off bench |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484, with injected faults found | sign-off bench, gate-level too |
| Gate-level simulation, 12 runs on two netlists | pass | 24 of 24 | sign-off gatesim |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Coverage of lines and branches | 90% | 99.2% lines, 98.8% branches | sign-off coverage |
| Cells (planned size) | about 80,000 | 79,724 synthesized, 96,969 placed with repair and hold buffers | sign-off size, placement |
| SLVT share of cells | at most 28% | 26.2% (routed) | `make check-final` |
| Starting utilization, aspect, die area | 62%, 1.5:1, at most 95,120 um2 | 62.0% at freeze, 1.500; die 95,119.8 um2 | frozen outline, sign-off goals |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 563, every chain flushed, no key bit on `scan_out` | `make check-final`, `make scan-sim` |
| M7 reservation | one third of the tracks | 16 channels, 1,968 of 5,894 tracks, no block shape in them | `make check-final`, `make views` |
| Clock tree (block limits, spec 12.4) | skew 40 ps, insertion 400 ps, SRAM offset 40 ± 20 ps | 21.5 ps, 362.2 ps, 20.9 to 44.7 ps | `make check-clock` |
| Router violations, unrouted nets | 0 | 0, 0 | `make check-route`, sign-off routing |
| Static IR drop per rail, fed at bumps | 2.5% | VDD 2.01%, VSS 1.80%; every pad BIST pass and the worst four pad macros at most 2.05% | sign-off ir, `make ir-bist` |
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
| `make ci` | the test command, which CI runs through `.ci/run` | 8 | 26 min (trial of commit 52f65ea) |
| `make signoff` | layout from a clean checkout to the GDS, the whole sign-off, then every own check; fails unless SIGNOFF PASS and every check passes | 8 (layout), `-j 6` (sign-off) | 1 h 51 min (run 26) |
| `make views` | hand-off views of the final layout: GDS, abstract LEF with its M7 read-back, Liberty and SPEF at SS and FF, netlist, SDC per mode, scan description | 4 | 2 min 19 s after `make signoff` (run 26) |
| `make model` | reference model tests and the Murphi models, outside CI | 2 | 8 min |
| `make picture` | placed and routed pictures of `doc/` | 1 | 1 min |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, bench, coverage and
mutants, synthesis and the layout at full size through detailed routing, the
ECO stage and the GDS, placed timing in every mode, the floorplan and scan
check on the placed and on the final layout, the route gate, the clock tree
check, the fast-arc and scan-input checks, the scan shift simulation against
the committed scan description, the four-state reset check, the early
constraint check on the placed DEF, and equivalence of the routed netlist
with the RTL. `make signoff` adds the whole sign-off and the IR check per pad
macro group (`make ir-bist`). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` from the run, and `SIGNOFF_FLAGS=--release` runs the
release bars.

## After the release

The bench gained four checks after commit 382cc35, and the scan simulation
checks more registers. The design, the constraints and the layout scripts
are unchanged, so the release layout stands.

- `test=ordering` holds the fill drain for 200 and 400 cycles so that
  finished pad blocks go round the ring (finding R22), then checks every
  line and the miss rate (0.201 pad blocks a cycle).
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

Runs 27 and 28 ran the bench, coverage, gate-level and mutant checks of
`signoff` on these commits with the layout of run 26, and run 27 also ran
`make scan-sim`. All passed: 24 of 24 gate-level runs, lines 99.2% and
branches 99.0% covered, 29 of 30 mutants and 20 of 20 in control, and 6,142
flops of the cleared registers at 0 after the clear.

## Open items

- One mutant survives: the test enable of the write clock gate of write-data
  buffer macro 0, held at 0. It only removes clock edges at which the
  macro's write enable is low, so no port or register can differ
  (`doc/spec.rst`, section 15.2).
- The testbench has these gaps and weaknesses:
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
  - The bench sees only the ports, so it does not count the blocks that go
    round the ring in the drain stall. It fails if any read returns during
    the stall. A probe of the round units' recirculation select, in an
    uncommitted copy of the bench, saw it active in `test=ordering` only.
  - The drain stall depends on a write hit that waits only for
    `s_wdata_ready` keeping its pad macro reserved. In that state every fill
    for the macro waits, so read misses wait on the south write channel. No
    interface rule is broken, but the stall case must find another cause if
    this changes.
  - The full-buffer case fails unless the read-return buffer is full at one
    of its releases, which depends on how many reads the lookup lets out and
    is not promised by the interface. In the RTL the lookup stops issuing at
    30 counted reads, so the second read waits ahead of its lookup rather
    than in stage 2 as in the model.
- The own IR check reads VDD up to 0.3 mV below sign-off, because it feeds
  the grid at squares of the strap width where sign-off feeds pin shapes.
- Every figure that rests on the SRAM macros uses their abstract,
  typical-only views and is an estimate.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ime` |
| `tb/` | top-level testbench, scan and four-state benches, macro simulation models |
| `model/`, `tests/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC for the func, shift and bist modes, and for the timing models |
| `flow/` | layout stages from floorplan to ECO and final, views, pictures |
| `tools/` | tool command lines, synthesis script, tool notes |
| `scripts/` | own checks, GDS merge, power views, bump feeds, IR map, hand-off tables |
| `mk/` | make includes of the checks, views, power and tests |
| `signoff/` | sign-off configuration, locked limits, bump feeds, pending list |
| `doc/` | specification, interface, integration notes, design review, models, pictures, generated tables |
| `runs/` | run table, run records and the sign-off record |
