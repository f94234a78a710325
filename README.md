# Trancoso-TMU

Trancoso-TMU is one channel of the golden-cell template matcher of a multi-beam wafer-inspection
image processor. It takes four 8-bit pixels a cycle on AXI4-Stream, keeps a template (mean and
variance per pixel) of the repeated memory-array cell, finds each new cell's sub-pixel phase from
its projections, flags the pixels that lie too far from the interpolated template, scores the cell
by normalized cross-correlation and folds it into the template. It is hardened flat on IHP SG13G2
at 120 MHz with eight SRAMs, and the chip places four copies.

![Placed design, cells coloured by unit](runs/placement.png)

The block is **not signed off**. It is placed on its designed floorplan and meets 8.333 ns at the
slow corner with ideal clocks. The clock tree, routing and the full sign-off run come next.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 8.333 ns at slow corner, 5% OCV, 0.25 ns uncertainty | setup WNS +0.658 ns, TNS 0, placed, ideal clocks | placement, f92329c |
| | | setup WNS -0.097 ns, hold WNS -0.049 ns, after the stock tree, at global route | clock tree probe, f92329c |
| throughput | one 2,048-pixel cell every 512 cycles | 512 (`bench_cell_interval_cycles`) | bench, f92329c |
| compare start | exactly 112 cycles after the last beat | 112 | bench, f92329c |
| template write | at most 16 cycles after its cell-buffer read | 15 | bench, f92329c |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; pass; 29 of 30 and 19 of 20 | `make mutants`, f92329c |
| size | about 34,000 cells as placed | 85,900 placed (open, see `runs/trial_synthesis.rst`) | placement, f92329c |
| utilization | 56% at aspect 3:2 | 55.92%, core 2,370.24 x 1,580.04 um | placement, f92329c |
| pins | pixels west, results east, bus and scan south | as specified (floorplan check) | placement, f92329c |
| routing layers | signals Metal1 to Metal5, power Metal5 and TopMetal1 | as specified (floorplan check) | placement, f92329c |
| global route overflow | none | 0 | clock tree probe, f92329c |
| gate-level bench | every run on synthesized and final netlists | synthesized netlist: all runs pass; final netlist: not built | gatesim probe, f92329c |
| hold at fast corner, IR drop, DRC, LVS, antennas | sign-off | not run | |

Open items stand in `signoff/pending`. The block is one flat level, so there is no hierarchy to
time flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tmu_pkg.sv` holds `PHASE_RANGE` |
| `tb/` | self-checking testbench and time-stamping SRAM models |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model checks and the generated cases (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, verification, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Tools

The installed `signoff` command is the project's sign-off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`.
The model and its checks need Python 3 with pytest.

## Test command

    make ci

This runs the model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through detailed placement, `signoff run --early` on the placed database and the floorplan check.
`.ci/run` calls it, and took 22 minutes on 8 cores from a fresh clone. Other targets: `make bench`, `make cases`, `make synth-report`, `make outline`,
`make place`, `make cts`, `make grt`.
