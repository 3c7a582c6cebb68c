# IME: inline memory encryption engine for one LPDDR5X channel

`ime` sits between the system fabric (north) and one x16 LPDDR5X-9600 channel
controller (south) and XORs every 64-byte line with a pad. The pad of each
16-byte block is AES-128, under one of six key slots, of a counter block
built from the block's physical address and the slot's nonce. Pads are kept
in a 128 KB four-way pad cache, so a write-back of a line that was read
earlier needs no new AES pass. The block is implemented flat on ASAP7 at
1.44 GHz, with about 80,000 cells and 44 SRAM macros, and is handed to chip
integration as a partition.

![Routed layout of run 17: pad macro rows north and south, the centre band between them, signal wires on M1 to M7 without the supply grid](doc/layout.png)

The design is **not signed off**. `make signoff` from a clean checkout
(run 19) rebuilt the final layout of run 17 and passed every sign-off check
but three, and every own check. Gate-level simulation failed one testbench
run, whose test asserted only the core reset after a scan shift; the test
and the interface were corrected and that check then passed alone. The
record of main figures lacked four figures, which were added. The port
delays that the locked limits give in some modes only stay open in
`signoff/pending`. RTL freeze was declared at commit 8fcfdf8, and the
outline is fixed since (`doc/spec.rst`, section 13.1).

## Targets and measured results

The next table gives each target of the specification against the figure
measured, with the run and commit that gave it. Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | +17.0 ps in func and bist, every corner met (sign-off, routed) | run 17, a64bfdc |
| Hold, 8 ps, every mode and corner | 0 ps slack | +7.9 ps (FF); shift +7.9 ps | run 17, a64bfdc |
| Slew, capacitance, port buffers | Liberty limits | met in every mode | run 17, a64bfdc |
| Write hit, request to ciphertext | 6 cycles | 6 (7 behind a read miss's tag write, a stated condition) | run 19 bench, 9d84541 |
| Read data with a resident pad | 3 cycles | 3 | run 19 bench, 9d84541 |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read | run 19 bench, 9d84541 |
| Miss throughput at `ROUND_UNITS` = 2 | 0.2 blocks/cycle | 0.2 | run 19 bench, 9d84541 |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484 | run 19 bench, 9d84541 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | run 19, 9d84541 |
| Coverage of lines and branches | 90% | passed | run 19, 9d84541 |
| Cells (planned size) | about 80,000 | 79,301 synthesized, 97,057 placed with repair and hold buffers | `runs/sizing.rst`; run 17 |
| SLVT share of cells | at most 28% | 22.4% (routed) | run 17, `make check-final` |
| Starting utilization, aspect | 62%, 1.5:1 | 62.0%, 1.500; core 375.030 x 250.020 um | frozen outline, 9955cb7 |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 562, every chain flushed, no key bit on scan_out | run 17, `make check-final`, `make scan-sim` |
| M7 reservation | one third of the tracks | 16 channels, 33.4% of the width, no block shape in them | run 17, `make check-final`, `make views` |
| Clock tree (block limits, spec 12.4) | skew 40 ps, insertion 400 ps, SRAM offset 40 ± 20 ps | 14.4 ps, 374.3 ps, 33.4 to 46.7 ps | run 17, `make check-clock` |
| Router violations, unrouted nets | 0 | 0, 0 | run 17, `make check-route` |
| Static IR drop per rail, fed at bumps | 2.5% | VDD 2.03%, VSS 1.88%; every pad BIST pass at most 2.21% | run 17, `make ir-bist` |
| Power at the workload | (none) | 77.6 mW, of which 45.4 mW SRAM | run 17 |
| LVS, equivalence, crossings, clocks, sdc, exceptions | pass | pass (LVS with the SRAMs as black boxes) | run 19, 9d84541 |
| DRC | no class beyond a stock block's | pass (198 windows of 988) | run 19, 9d84541 |
| Gate-level simulation, 12 runs on two netlists | pass | 24 of 24 after the test-mode fix (23 of 24 in run 19) | `runs/signoff_whole3.rst`, 3375ba3 |

Figures from the SRAM macros rest on their abstract, typical-only views and
are estimates.

## RTL freeze

The RTL is frozen at commit 8fcfdf8, the last RTL change, which the runs of
this README were built from. From freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and the coverage check
runs in CI. The outline was fixed at freeze from the frozen netlist (9,219.8
um2 of cells and 48,875.9 um2 of macros at 62%, 1.5:1): a core of 375.030 x
250.020 um inside a die of 377.190 x 252.180 um (95,119.8 um2).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, bench, coverage and mutants,
synthesis and the layout at full size through detailed routing, the ECO
stage and the GDS, placed timing in every mode, the floorplan and scan check
on the placed and on the final layout (`scripts/check_floorplan.py`), the
route gate (`scripts/check_route.py`: no router violation, no unrouted net,
no negative slack in func or shift), the clock tree check, the scan shift
simulation and the four-state reset check, the early constraint check on the
placed DEF, and equivalence of the routed netlist with the RTL. It takes
about 30 minutes. `make model` runs the reference model's tests and the
Murphi models outside CI.

`make signoff` rebuilds the layout from a clean checkout to the GDS, runs
the whole sign-off (`signoff run signoff/ime.toml`) and then the project's
own checks (`check-floorplan`, `check-final`, `check-clock`, `check-route`,
`scan-sim`, `x-check`, `eqcheck`), and fails unless the verdict is SIGNOFF
PASS and every own check passes. `make views` writes the hand-off views
(LEF, Liberty and SPEF for SS and FF, netlist, SDC for each mode, GDS, scan
chains), `make ir-bist` the static IR drop of each pad BIST pass after a
power run, and `make picture` the layout pictures.

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the block off, and each open item stands in
`signoff/pending` with its reason. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. `build/` may be a link to a cache folder. The block is a
single level, so flat timing across a hierarchy does not apply to it.

## Open items

- The locked limits give the fabric, controller and APB port budgets in func
  and bist only, and the scan budgets in shift only, while the specification
  gives the port delays without a mode. The constraint check therefore finds
  ports without a delay in the other modes (`signoff/pending`).
- The whole sign-off has not been repeated since run 19. The test-mode fix
  was checked with the bench and gate-level simulation alone, and the
  missing record figures were written with `--record` (commit 5210733), so
  the record check has not yet compared a run against the full file.
- A write hit whose lookup falls on an older miss's tag write takes 7 cycles,
  as the interface states; the six-cycle figure holds otherwise. Two mutants
  survive, one in a clock gate's test enable and one in a pad macro select,
  neither visible at a port or register.
- The own IR check per BIST pass reads about 0.4% above sign-off's analysis
  at the macros, for a reason not yet found.
- The south pin order has not been matched to the controller's abstract.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ime` |
| `tb/` | top-level testbench, scan and four-state benches, macro simulation models |
| `model/`, `tests/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC for the func, shift and bist modes, and for the timing models |
| `flow/` | layout stages from floorplan to ECO and final, views, pictures |
| `tools/` | tool command lines, synthesis script, tool notes |
| `scripts/` | own checks, GDS merge, power views, bump feeds, IR map |
| `mk/` | make includes of the checks, views, power and tests |
| `signoff/` | sign-off configuration, locked limits, bump feeds, pending list |
| `doc/` | specification, interface, integration notes, design review, models, pictures |
| `runs/` | run table, run records and the sign-off record |
