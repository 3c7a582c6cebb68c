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

The design is **not signed off**. The layout has been taken through detailed
placement; clock tree, routing, GDS and the whole sign-off run have not been
done yet.

## Targets and measured results

The next table gives each target of the specification against the figure
measured so far, with the run and commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 21 ps | 694 ps | func +17.5 ps, bist +17.5 ps, shift +380.5 ps (placed, ideal clocks) | `runs/placement.rst` 21:15, eca1680 |
| Hold at FF, 8 ps | 0 ps slack | not run (no clock tree) | |
| Write hit, request to ciphertext | 6 cycles | 6 | sign-off bench, eca1680 |
| Read data with a resident pad | 3 cycles | 3 | sign-off bench, eca1680 |
| Hit throughput, each direction | 16 B/cycle | 16 write, 16 read | sign-off bench, eca1680 |
| Miss throughput at `ROUND_UNITS` = 2 | 0.2 blocks/cycle | 0.201 | sign-off bench, eca1680 |
| Memory BIST over 44 macros | < 40,000 cycles | 20,484 | sign-off bench, eca1680 |
| Cells (planned size) | about 80,000 | 79,301 synthesized, 89,532 placed | `runs/sizing.rst`, `runs/placement.rst` |
| SLVT share of cells | at most 28% | 16.0% (placed) | floorplan check, 21:15 run |
| Starting utilization, aspect | 62%, 1.5:1 | 62.1%, 1.500 (374.65 x 249.75 um core) | floorplan check, 21:15 run |
| Scan | 24 chains, at most 600 flops | 24 chains, longest 561 | floorplan check, 21:15 run |
| M7 reservation | one third of the tracks | 16 full-height channels, 33.4% of the width | floorplan check, 21:15 run |
| Static IR drop per rail | 2.5% | not run | |
| Setup and hold, every mode, extracted | 0 ps slack | not run | |

Figures from the SRAM macros rest on their abstract, typical-only views and
are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks of lock, design, bench and mutants, synthesis and
the layout through detailed placement at full size, placed timing in every
mode, the floorplan and scan check (`scripts/check_floorplan.py`), the early
constraint check on the placed DEF, and equivalence of the synthesized
netlist with the RTL. `make model` runs the reference model's tests and the
Murphi models outside CI.

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the block off, and each open item stands in
`signoff/pending` with its reason. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. `build/` may be a link to a cache folder. The block is a
single level, so flat timing across a hierarchy does not apply to it.

## Open items

- Clock tree, routing, GDS, the hand-off views and a whole sign-off run.
- The locked limits give the fabric, controller and APB port budgets in func
  and bist only, and the scan budgets in shift only, so the constraint check
  finds ports without a delay in the other modes (`signoff/pending`).
- Coverage, gate-level simulation, the scan shift simulation and the
  four-state simulation of the reset state are not run yet.
- IR drop, including one run for each BIST group of four pad macros.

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
