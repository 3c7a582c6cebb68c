# IME: inline memory encryption engine for one LPDDR5X channel

`ime` sits between the system fabric (north) and one x16 LPDDR5X-9600 channel
controller (south) and XORs every 64-byte line with a pad. The pad of each
16-byte block is AES-128, under one of six key slots, of a counter block
built from the block's physical address and the slot's nonce. Pads are kept
in a 128 KB four-way pad cache, so a write-back of a line that was read
earlier needs no new AES pass. The block is implemented flat on ASAP7 at
1.44 GHz, with about 80,000 cells and 44 SRAM macros, and is handed to chip
integration as a partition.

![Placed layout: pad macro rows north and south, tags, buffers and logic in the centre band](doc/placed.png)

The design is **not signed off**. The layout has been taken through the clock
tree, detailed routing with no router violation, and the GDS, and the
sign-off timing group has been run on it once. A first whole sign-off run had
passed LVS, power, IR drop, equivalence and the bench when this was written,
but had not reached DRC and the clock checks; the misses found so far stand
in `signoff/pending` and below.

## Targets and measured results

The next table gives each target of the specification against the figure
measured so far, with the run and commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | func and bist -2.8 ps on 2 endpoints (sign-off, routed); +0.85 ps by the flow's own extraction | `runs/signoff_timing.rst`, run 12 |
| Hold, 8 ps, every corner | 0 ps slack | func +6.2 ps at FF; shift -65.3 ps on 4 scan inputs (sign-off, routed) | `runs/signoff_timing.rst`, run 12 |
| Write hit, request to ciphertext | 6 cycles | 6, including a write-back one cycle behind a read of its set | sign-off bench check, 8fcfdf8 |
| Read data with a resident pad | 3 cycles | 3 | sign-off bench check, 8fcfdf8 |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read; one-set mixed stream 16 each way | sign-off bench check, 8fcfdf8 |
| Miss throughput at `ROUND_UNITS` = 2 | 0.2 blocks/cycle | 0.2 | sign-off bench check, 8fcfdf8 |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484 | sign-off bench check, 8fcfdf8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | sign-off mutant check, 8fcfdf8 |
| Coverage of lines and branches | 90% | 1,205 of 1,212 lines, 542 of 549 branches | sign-off coverage check, 21:11 |
| Cells (planned size) | about 80,000 | 79,301 synthesized | `runs/sizing.rst` |
| SLVT share of cells | at most 28% | 18.0% (placed) | floorplan check, CI |
| Starting utilization, aspect | 62%, 1.5:1 | 62.1%, 1.500 | floorplan check, CI |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 561, every chain flushed, no key bit on scan_out | floorplan check and `make scan-sim` |
| M7 reservation | one third of the tracks | 16 full-height channels, 33.4% of the width | floorplan check, CI |
| Router violations, unrouted nets | 0 | 0, 0 | `make check-route`, run 11 |
| Static IR drop per rail | 2.5% | VDD 1.66%, VSS 2.22%, fed over the M9 pins (not yet at bump sites) | `runs/signoff_whole1.rst` |
| LVS, power, grid, equivalence, crossings | pass | pass (LVS with the SRAMs as black boxes) | `runs/signoff_whole1.rst` |
| DRC | clean | not run to its end | |

Figures from the SRAM macros rest on their abstract, typical-only views and
are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, bench and mutants, synthesis and
the layout at full size through detailed routing and the GDS, placed timing
in every mode, the floorplan and scan check (`scripts/check_floorplan.py`),
the route gate (`scripts/check_route.py`: no router violation, no unrouted
net, no negative slack), the scan shift simulation and the four-state reset
check, the early constraint check on the placed DEF, and equivalence of the
routed netlist with the RTL. It takes about 20 minutes. `make model` runs the reference model's tests and the
Murphi models outside CI.

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the block off, and each open item stands in
`signoff/pending` with its reason. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. `build/` may be a link to a cache folder. The block is a
single level, so flat timing across a hierarchy does not apply to it.

## Open items

- A whole sign-off run to its end (DRC and the clock checks had not
  finished), IR drop fed at the bump sites, and the IR run for each BIST
  group of four pad macros.
- Sign-off timing on the routed layout: 2.8 ps of setup on the north
  write-data valid, 65 ps of hold on four scan inputs in shift, 17 pins
  0.9 ps over the slew limit and 30 ports without a port buffer
  (`runs/signoff_timing.rst`). These go to an ECO stage.
- The locked limits give the fabric, controller and APB port budgets in func
  and bist only, and the scan budgets in shift only, so the constraint check
  finds ports without a delay in the other modes (`signoff/pending`).
- The south pin order has not been matched to the controller's abstract.
- Gate-level simulation and the RTL freeze.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ime` |
| `tb/` | top-level testbench and the macro simulation models |
| `model/`, `tests/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | layout stages (floorplan to detailed placement) |
| `tools/` | tool command lines, synthesis script, tool notes |
| `scripts/` | floorplan and scan check, cell count by unit |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and run records |
