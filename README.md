# Trancoso-TMU

Trancoso-TMU is one channel of the golden-cell template matcher of a multi-beam wafer-inspection
image processor. It takes four 8-bit pixels a cycle on AXI4-Stream, keeps a template (mean and
variance per pixel) of the repeated memory-array cell, finds each new cell's sub-pixel phase from
its projections, flags the pixels that lie too far from the interpolated template, scores the cell
by normalized cross-correlation and folds it into the template. It is hardened flat on IHP SG13G2
at 120 MHz with eight SRAMs, and the chip places four copies.

![Routed design of release 1.3, cells coloured by unit](runs/layout.png)

**Release 1.4 is in development** (Release 1.4, below): release 1.3 is the signed-off design, and its
layout (a691632) has one SRAM input over the kit's cumulative antenna rule when the SRAMs' own gates
and wiring are counted: 262.9 on Metal3 at `u_mean_odd_frac/u_macro/A_ADDR[5]` (Targets and results,
antennas), which no check of sign-off sees.

**Release 1.3, the repair of the bus resets, is signed off at both speed grades** on one layout.
`make signoff` from a clean checkout of a691632 built the layout (run record Release 1.3 in `runs/`).
Its first sign-off ran out of memory, so a second `make signoff` in the same checkout, which found
the layout up to date, ran the two sign-off runs, and the own checks ran as `make signoff-own`
beside their last DRC decks. Both sign-off configurations, `trancoso_tmu` (120 MHz) and
`trancoso_tmu_133` (133 MHz), ended with SIGNOFF PASS: 29 checks passed in each, lock, DRC with the kit's extra rules and LVS
among them, and 5 had nothing to judge (frozen, rebuilt, levels, faults; and record, which
`--record` wrote). Every own check passed at both grades where it takes the grade, `gate-reset`
(the gate-level sweep of `cfg_rst_n` across the bus handshake) among them, and each failed on its
spoiled input as it must. Every `s_cfg_*` output now comes from a register, the bus request is
loaded one edge before its handshake, and the RTL's assertions are off in scan shift (Release 1.3,
below). Setup at the slow corner is +0.588 ns at 133 MHz and +1.421 ns at 120 MHz, hold at fast
+0.071 ns. The block draws 105.8 mW at the workload at 120 MHz (target 113 mW) and 117.5 mW at
133 MHz, and its clock network 25.0 and 27.8 mW (target 36 mW at 120 MHz).

**Release 1.2 stays signed off** at its commit, at two speed grades, the specification's 120 MHz and 133 MHz (`clk`
7.5 ns, `cfg_clk` 15 ns), on one layout. `make signoff`, run once without a break from a clean
checkout of 15c4185 (run record Release 1.2 in `runs/`), ended with SIGNOFF PASS for both sign-off
configurations, `trancoso_tmu` (120 MHz) and `trancoso_tmu_133` (133 MHz): 29 checks passed in
each, lock, DRC with the kit's extra rules and LVS among them, and 5 had nothing to judge (frozen,
rebuilt, levels, faults; and record, which `--record` wrote). Every own check
passed at both grades where it takes the grade (floorplan, scan shift, X-state, netlist latency,
reports, detours, views and `views-check`, LEF pins against release 1.0, power breakdown, SDC check,
reset bounds), and each failed on its spoiled input as it must. `signoff run --release` of each
configuration on the same layout also gave SIGNOFF PASS, with 30 checks.
Setup at the slow corner is +0.356 ns at 133 MHz and +1.189 ns at 120 MHz (release 1.1: +0.797 ns),
hold at fast +0.080 ns. The block draws 106.2 mW at the workload at 120 MHz (release 1.1: 103.9 mW,
target 113 mW) and 118.0 mW at 133 MHz, and its clock network 25.5 and 28.4 mW (23.1 mW, target
36 mW).

**Release 1.1 stays signed off** at its commit. `make signoff`, run once without a break from a clean checkout of
4a89266 (run record Release 1.1 in `runs/`), ended with SIGNOFF PASS: 28 checks passed, DRC with the
kit's extra rules and LVS among them, and 6 had nothing to judge (lock, which had no locked files
beside the clone and passed as `signoff run --only lock` on the same locked files; frozen, rebuilt,
levels, faults; and record, which `--record` wrote). Every own check
passed (floorplan, scan shift, X-state, netlist latency, reports, detours, views and `views-check`,
LEF pins against release 1.0, power breakdown), and each failed on its spoiled input as it must.
`signoff run --release` on the same layout also gave SIGNOFF PASS, with 29 checks. In later
checkouts `FLOW_RELEASE=1.1` selects its flow settings (Release 1.2, below).
The block draws 103.9 mW at the workload (release 1.0: 133.4 mW), and its clock network 23.1 mW
(52.3 mW).

**Release 1.0 stays signed off** at its commit. In later checkouts `FLOW_RELEASE=1.0` selects its
flow settings: `make route FLOW_RELEASE=1.0` from a clean clone of f1f2a22 gave the same databases
as release 1.0's release run (flow of 87a99a8) at every stage from floorplan to detailed routing, by
the checksums that the flow prints for each. The ECO and sign-off of that selection were not run
again. `make signoff`, run once
without a break from a clean checkout of 88469c5 (run record Release 1.0 rerun), ended with SIGNOFF
PASS and the figures of the release run at 0587afa (run record Release 1.0): 29 checks passed, DRC
with the kit's extra rules and LVS among them, and 5 had nothing to judge (frozen, rebuilt, levels,
faults, record, each with its reason). Every own check passed (floorplan, scan shift, X-state,
netlist latency, reports, detours, views and `views-check`), and each failed on its spoiled input
as it must. `signoff run --release` on the same layout (no open item allowed, and the kit's extra
DRC rules left out as for every release of over 10,000 cells) also gave SIGNOFF PASS, with 30
checks. The layout is the one that the flow of 87a99a8 and the ECO of be18e4f built, whose flow
inputs equal those of 0587afa.

## Release 1.1: clock and register power

Release 1.1 cuts the block's power at the workload from 133.4 mW to 103.9 mW (target at most 113 mW)
and the clock network's from 52.3 mW to 23.1 mW (target at most 36 mW), at the outline, pins, macro
placement and power grid of release 1.0, with the RTL of release 1.0. Every margin of release 1.0
holds or grew: setup +0.797 ns at slow (1.0: +0.613), hold +0.075 ns at fast (+0.068). The clock
plan is `FLOW_RELEASE=1.1` (settings in `flow/config.mk`):

- release 1.0's pins are read back as fixed (`flow/release_pins.tcl`), and `make lef-pins-check`
  holds the built LEF to them: every pin rectangle is identical;
- a clock gate whose registers do not fit one group of 5 within 60 um drives leaves of up to 8
  registers on `sg13g2_buf_2`, so the tree above sees 1,316 gate copies instead of 4,569, and the
  buffers below a gate switch only while it is enabled;
- the tree clusters the gates 8 to a leaf, with `sg13g2_buf_4` leaves and repeaters every 200 um,
  instead of `sg13g2_buf_8` throughout;
- setup is repaired to 0.7 ns, and the ECO sizes up slow SRAM-pin drivers (the thin margin of
  release 1.0 at 0.582 ns against 0.595: the repair judged slew at the driver, not at the far SRAM
  pin; now 0.436 ns) and clock leaves, and buffers SRAM outputs that carry over 51 fF.

The candidates were judged at the clock-tree stage, each on its own workload simulation at the
typical corner (run record Clock power candidates). Sizing recovery (0.2 mW) and register enables in
the RTL (0.6 mW, 2 mW only from idle cycles between passes) did not pay and were not taken (run
records Sizing recovery and Register activity on the free clock). The first routed run (run record
Release 1.1, first routed run) found one SRAM output over its load limit, which the ECO now buffers.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| power at typical, workload activity | 133.4 mW | 103.9 mW |
| clock network: buffers, inverters and gates | 52.3 mW (2,979 buffers, 4,569 gates) | 23.1 mW (6,051 buffers, 1,316 gates) |
| registers / SRAMs / other cells | 41.0 / 25.7 / 14.4 mW | 40.9 / 25.7 / 14.2 mW |
| `clk` insertion at slow, mean (5% to 95% spread) | 2.449 ns (239 ps) | 2.412 ns (410 ps) |
| `clk` insertion at fast, mean (spread) | 1.040 ns (104 ps) | 0.986 ns (149 ps) |

Open in release 1.1: the `clk` spread at slow grew from 239 to 410 ps and the port-register skew
from 0.206 to 0.343 ns (limit 0.5 ns), because the registers below a gate come one leaf buffer after
the gate's clock pin, which is all that the tree builder sees. Both stay within their bars.

## Release 1.2: 133 MHz speed grade

Release 1.2 signs one layout off at two grades: the specification's 120 MHz and 133 MHz (`clk`
7.5 ns, `cfg_clk` 15 ns, 533 Mpixel/s), with every target of release 1.1 kept at 120 MHz. The
outline, pins, macro placement, power grid and RTL are those of release 1.0; the LEF's pins are
identical (`make lef-pins-check`). What changed:

- constraints by grade from one source (`constraints/write_sdc.py`): `func.sdc` at 8.333 ns,
  `func_133.sdc` at 7.5 ns and the flow's `flow_133.sdc`, with the reset release bounds written from
  the clock periods and held to them by `make reset-bounds`;
- the sign-off configurations `signoff/trancoso_tmu.toml` and `signoff/trancoso_tmu_133.toml`, with
  the tables that both grades share in `signoff/trancoso_tmu_common.toml`, and the grade as a
  setting (`GRADE=120` or `133`) of every own report and of `views-check`;
- the flow of release 1.2 (`FLOW_RELEASE=1.2`): timed at 7.5 ns from synthesis to the
  ECO with 0.3 ns of setup margin, an SRAM clock lead by macro (0.85 ns for the variance, 0.7 ns for
  the cell buffers, 0.4 ns for the mean banks), gate copies of at most four leaf buffers, the gates
  balanced against the free registers after the tree and again in the ECO on extracted parasitics,
  and a delay cell on input-port hold paths under 0.15 ns.

The levers were judged at the clock-tree stage and on three routed trials (run record Release 1.2
development runs); the release run rebuilt the third trial's layout bit for bit (run record Release
1.2). `make route FLOW_RELEASE=1.1` from a clean clone of the release commit gave release 1.1's
databases by the flow's checksums at every stage from synthesis to fill but global routing, whose
database differs in one flag bit in 586 records while the routed database built from it equals
release 1.1's (run record Release 1.2).

| Figure | Release 1.1 | Release 1.2, 120 MHz | Release 1.2, 133 MHz |
|---|---|---|---|
| setup slow / typical / fast (`func`) | +0.797 / +2.537 / +3.398 ns | +1.189 / +2.873 / +3.465 ns | +0.356 / +2.040 / +2.632 ns |
| hold slow / typical / fast (`func`) | +0.223 / +0.134 / +0.075 ns | +0.222 / +0.127 / +0.080 ns | the same |
| `shift` setup / hold, slow to fast | +5.999 to +8.365 / +0.075 to +0.223 ns | +6.467 to +8.409 / +0.080 to +0.222 ns | the same |
| power at the workload, typical | 103.9 mW | 106.2 mW | 118.0 mW |
| clock network: buffers, inverters and gates | 23.1 mW | 25.5 mW | 28.4 mW |
| static IR drop, VDD / VSS | 0.103% / 0.090% | 0.098% / 0.090% | 0.108% / 0.099% |
| `clk` insertion at slow, mean (5% to 95% spread) | 2.412 ns (410 ps) | 2.398 ns (234 ps) | the same |
| `clk` insertion at fast, mean (spread) | 0.986 ns (149 ps) | 0.982 ns (85 ps) | the same |
| clock-pin slew at typical, port-register skew | 122.5 ps, 0.343 ns | 104.7 ps, 0.125 ns | the same |
| worst stage (stage table) | s02 +0.797 ns | s02 +1.189 ns, 0 of 17 negative | s02 +0.356 ns, 0 of 17 negative |
| worst SRAM input pin slew at slow (limit 0.595 ns) | 0.436 ns | 0.525 ns (11.8% margin) | the same |
| SRAM lead seen by the variance read path | 0.304 ns | 0.894 ns | read +0.603 ns |

Open in release 1.2: the capture registers of the cell buffers sit three repeaters from their
macros, and that read is the worst path of both grades (+0.356 ns at 133 MHz); placing them at the
macro pins was not tried. Power is reported at the workload only, with activity from a simulation
without cell delays. The worst SRAM input pin slew margin fell from 27% in release 1.1 to 11.8%,
above the 10% target, on an `sg13g2_o21ai_1` driver that the ECO's sizing does not touch.
Read offline on the final layout, the paths out of those registers have at least +2.255 ns and the
next worst endpoints +0.603 ns (variance read) and +0.630 ns, so the move would lift the 133 MHz
slack to about +0.6 ns at most (an estimate, not a run; run record Release 1.2).

## Release 1.4: antenna diodes at the SRAMs (in development)

Release 1.4 answers faults that every check of release 1.3 passed. Counted on the GDS with the
SRAMs' own gates and wiring, and with a driver protecting a gate only from the metal that joins it,
SRAM inputs can break the kit's cumulative antenna rule of 200, which neither sign-off's antenna
check nor the flow's `check_antennas` sees. Flow release 1.4 (`FLOW_RELEASE=1.4`, the
default) places an `sg13g2_antennanp` in front of every SRAM input and beside every gate that an
SRAM output drives before global routing, and again wherever a later repair separates a pin from
its diode (Floorplan and clocking, Antenna diodes). `make antenna-check` runs the stricter count on
the final GDS and `make macro-diodes` checks that every such net carries a diode. The bench's cases
kept every cell sum below 2^18 and every phase operand within +-184, so a cell-sum register one bit
short and low Booth digits without the bit below the sign passed every run. The case `full_scale`
catches both, and sign-off's fault check plants each and requires `make full-scale` to fail
(Trancoso-TMU verification plan, Runs). The RTL and the testbench are those of release 1.3.

Status: `FLOW_RELEASE` defaults to 1.4, so `make signoff` builds the diode flow. A clean checkout of
006e81d built its layout to the final GDS, on which `make antenna-check` finds no gate over 200 and
`make macro-diodes` a diode on the net of every SRAM input and of every gate that an SRAM output
drives. Its two sign-off runs were stopped before their verdicts, so release 1.4 is not signed off
and release 1.3 (a691632) is the last signed-off layout, with the fault above (run record Release
1.4 development runs, in `runs/`). No ECO script or metal patch outside the flow fell out of use
with 1.4: the split-net step still reroutes one net.

## Release 1.3: bus resets

Release 1.3 mends three faults of release 1.2 at the configuration bus and in the RTL's assertions
(Trancoso-TMU design review, Release 1.3 bus resets):

- `rst_n` alone moved `awready`, `wready` and `arready` between `cfg_clk` edges, because they were
  gated by the slave's asynchronously asserted copy of it, so a master that sees the ports late
  could count a transfer that the slave never took and wait for ever. Every `s_cfg_*` output now
  comes from a register. A ready that is high when `rst_n` asserts stays up to the next edge, the
  transfer taken there gets SLVERR, and no ready rises again before the release.
- `cfg_rst_n` at a handshake edge could load part of a request and still flip the request toggle,
  so the `clk` side performed a read or a write to another register. The address, data and
  direction now load at the edge that raises the ready, and only the toggle at the handshake.
  In `tmu_regs` the registers that drive the memories' pins, the acknowledge and the response are
  cleared by `rst_n` at a `clk` edge.
- The 22 assertions fired in scan shift. They are now also disabled while `scan_en` is high.

The bench gained a watch of the bus outputs in every run, `rst_n` under a ready at five offsets in
`reset_core`, and a scan shift with the assertions on before the `smallest` case (`+shift_first`).
`make gate-reset` sweeps `cfg_rst_n` in 20 ps steps across the handshake on the routed netlist with
extracted delays at slow and fast. On release 1.2's RTL the bench failed in `reset_core` and
`smallest`, and `make gate-reset` found the `clk` side performing a read of CONTROL in place of the
offered write, at 77 of 187 points at slow. Every run passes on release 1.3's RTL and layout
(run records Release 1.3 development runs and Release 1.3). The flow is release 1.2's, with one
ECO step added after the two rounds (`ECO_OPENS=1`, the default): nets whose extracted wires leave
pins apart are routed again. On release 1.3's layout detailed routing leaves one such net, which
sign-off's parasitics check found in the development run; the step routes it again. No ECO script
or metal patch of release 1.2 fell out of use, and none outside the flow was written for 1.3. The
release run rebuilt the development run's layout (run record Release 1.3).

| Figure | Release 1.2 | Release 1.3, 120 MHz | Release 1.3, 133 MHz |
|---|---|---|---|
| setup slow / typical / fast (`func`) | +1.189 / +2.873 / +3.465 ns; +0.356 / +2.040 / +2.632 ns at 133 MHz | +1.421 / +2.819 / +3.459 ns | +0.588 / +1.986 / +2.626 ns |
| hold slow / typical / fast (`func`) | +0.222 / +0.127 / +0.080 ns | +0.233 / +0.141 / +0.071 ns | the same |
| `shift` setup / hold, slow to fast | +6.467 to +8.409 / +0.080 to +0.222 ns | +5.853 to +8.163 / +0.071 to +0.233 ns | the same |
| power at the workload, typical; clock network | 106.2 mW, 25.5 mW; 118.0 mW, 28.4 mW at 133 MHz | 105.8 mW, 25.0 mW | 117.5 mW, 27.8 mW |
| `clk` insertion at slow, mean (5% to 95% spread) | 2.398 ns (234 ps) | 2.408 ns (273 ps) | the same |
| worst stage (stage table) | s02 +1.189 ns; +0.356 ns at 133 MHz | s02 +1.421 ns, 0 of 17 negative | s02 +0.588 ns, 0 of 17 negative |
| scan | 8 chains of 1,637 to 1,644 flops | 8 chains of 1,640 or 1,641 flops, shift passes | the same |
| hand-off views, LEF pins | 30 of 30 items, 88 of 88 slacks within 0.8 ps; LEF as 1.0 | 30 of 30 items, 88 of 88 slacks within 0.7 ps; LEF as 1.0 | the same |
| static IR drop, VDD | 0.098%; 0.108% at 133 MHz | 0.102% | 0.114% |
| placed cells, standard-cell area, wire | 96,682, 1.633 mm2, 4.355 m | 96,480, 1.631 mm2, 4.357 m | the same |
| equivalence with the RTL, next states | 13,173 of 13,174 proved | 13,175 of 13,175 proved | the same |
| mutants, whole design / control | 29 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | the same |
| sign-off | SIGNOFF PASS at both grades, 29 checks each | SIGNOFF PASS, 29 checks (DRC 11,190 s) | SIGNOFF PASS, 29 checks (DRC 11,121 s) |

Open in release 1.3: `make gate-reset` annotates delays on
about 1,600 cells around the bus (the slave, the registers, both reset synchronizers and their
clock trees), with every other cell at zero delay, and Icarus does not model metastability. The
bench's own acceptance check still allows the fourth `cfg_clk` edge after a release (the reset under
a ready holds its reads to the fifth). The open items of release 1.2 remain, but the cell buffers'
read is no longer the worst path: at 133 MHz and slow it has +0.608 ns, and the variance read
+0.588 ns (run record Release 1.3). The new survivor of the mutant check, `template_line` without its
reset, changes no output (Trancoso-TMU verification plan, Known weaknesses).

## Targets and results

Release 1.3's figures are from its release run (run record Release 1.3 in `runs/`): the layout that
a clean checkout of a691632 builds, with the whole `signoff run` of both grades and the own checks of
`make signoff`. Release 1.2's are from its release run (run record Release 1.2): the layout that a
clean checkout of 15c4185 builds. "The same" in a 133 MHz column means the figure does not depend on
the grade.
Release 1.1's are from its release run (run record Release 1.1): the layout that a clean checkout of
4a89266 builds.
Release 1.0's are from its release run at 0587afa (run record Release 1.0). Slow corner with maximum
RC, fast corner with minimum RC, 5% OCV.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2, 120 MHz | Release 1.2, 133 MHz | Release 1.3, 120 MHz | Release 1.3, 133 MHz | Status |
|---|---|---|---|---|---|---|---|---|
| core clock, setup | 8.333 ns; 7.5 ns at 133 MHz | WNS +0.613 ns at slow in `func`, TNS 0 | WNS +0.797 ns at slow in `func`, TNS 0 | WNS +1.189 ns at slow in `func`, TNS 0 | WNS +0.356 ns at slow in `func` at 7.5 ns, TNS 0 | WNS +1.421 ns at slow in `func`, TNS 0 | WNS +0.588 ns at slow in `func` at 7.5 ns, TNS 0 | met |
| hold, slow and fast corner | 0 ns or more | +0.214 ns slow, +0.068 ns fast | +0.223 ns slow, +0.075 ns fast | +0.222 ns slow, +0.080 ns fast | the same | +0.233 ns slow, +0.071 ns fast | the same | met |
| AXI4-Lite clock, scan shift | 16.666 ns (15 ns at 133 MHz), 20 ns | `shift` setup +5.775 ns, hold +0.068 ns | `shift` setup +5.999 ns, hold +0.075 ns | `shift` setup +6.467 ns, hold +0.080 ns | `cfg_clk` at 15 ns; `shift` the same | `shift` setup +5.853 ns, hold +0.071 ns | `cfg_clk` at 15 ns; `shift` the same | met |
| uncertainty, port budgets, derates | 250/50 ps; 3.3, 4.2, 7.5 ns; 5% | `sdc`, `constrained` and `exceptions` pass | the same | `sdc`, `constrained` and `exceptions` pass | the same, at 7.5 and 15 ns | `sdc`, `constrained` and `exceptions` pass | the same, at 7.5 and 15 ns | met |
| slew, capacitance, fanout | Liberty, fanout 8 | 0 pins over at every corner in both modes; worst SRAM pin 0.582 ns against 0.595 | 0 pins over; worst SRAM pin 0.436 ns against 0.595, worst SRAM output 47.7 fF against 64 | 0 pins over; worst SRAM pin 0.525 ns against 0.595, worst SRAM output 47.6 fF against 64 | the same | 0 pins over; worst SRAM pin 0.538 ns against 0.595, worst SRAM output 43.8 fF against 64 | the same | met |
| clock-pin slew | 150 ps at typical | 132.4 ps, 0 of 13,123 pins over | 122.5 ps, 0 of 13,123 pins over | 104.7 ps, 0 of 13,123 pins over | the same | 105.4 ps, 0 of 13,124 pins over | the same | met |
| port-register skew | 0.5 ns from the mean (`func`) | 0.206 ns `clk`, 0.082 ns `cfg_clk` | 0.343 ns `clk`, 0.112 ns `cfg_clk` | 0.125 ns `clk`, 0.040 ns `cfg_clk` | the same | 0.207 ns `clk`, 0.071 ns `cfg_clk` | the same | met |
| port-register spread, own check | 500 ps in one port group (floorplan note) | 176, 32, 80, 159 ps at slow | 368, 19, 96, 218 ps at slow | 178, 77, 29, 84 ps at slow | the same | 126, 101, 189, 138 ps at slow | the same | met |
| clock insertion, slow / fast | reported | `clk` 2.449 / 1.040 ns mean, 239 / 104 ps spread (5% to 95%) | `clk` 2.412 / 0.986 ns mean, 410 / 149 ps spread | `clk` 2.398 / 0.982 ns mean, 234 / 85 ps spread | the same | `clk` 2.408 / 0.985 ns mean, 273 / 104 ps spread | the same | reported |
| stage slack | table from the routed database | 0 of 17 stages negative, worst s02 +0.725 ns | 0 of 17 stages negative, worst s02 +0.797 ns (Stage slack, in `doc/`) | 0 of 17 stages negative, worst s02 +1.189 ns | 0 of 17 stages negative, worst s02 +0.356 ns (Stage slack at 133 MHz, in `doc/`) | 0 of 17 stages negative, worst s02 +1.421 ns | 0 of 17 stages negative, worst s02 +0.588 ns | met |
| cloned registers | list from the routed database | none cloned | none cloned (Broadcast and cloned registers, in `doc/`) | none cloned | none cloned | none cloned | none cloned | met |
| detours | none over twice the half perimeter and 100 um | 0 at global route and after routing | 0 after routing | 0 after routing | the same layout | 0 after routing | the same layout | met |
| throughput | one 2,048-pixel cell every 512 cycles | 512, RTL and routed netlist | 512, RTL and routed netlist | 512, RTL and routed netlist | the same | 512, RTL and routed netlist | the same | met |
| compare start | exactly 112 cycles | 112, RTL and routed netlist | 112, RTL and routed netlist | 112, RTL and routed netlist | the same | 112, RTL and routed netlist | the same | met |
| template write | at most 16 cycles | 15, RTL and routed netlist | 15, RTL and routed netlist | 15, RTL and routed netlist | the same | 15, RTL and routed netlist | the same | met |
| bench, coverage, mutants | every run; 90%; 26/30, 14/20 | pass; 99.8% lines, 99.5% branches; 29/30, 19/20 | the same (RTL unchanged) | pass; 99.8% lines, 99.5% branches; 29/30, 19/20 | the same, the bench at 7.5 ns | pass; 99.8% lines, 99.8% branches; 28/30, 19/20 | the same, the bench at 7.5 ns | met |
| gate-level bench, equivalence, RTL match | every run; proved | 24 of 24; pass; pass | 24 of 24; pass; pass | 24 of 24; pass; pass | the same | 24 of 24; pass; pass | the same | met |
| size | about 34,000 cells first estimated; about 80,000 synthesized and 95,000 placed as corrected after trial synthesis (Specification, Size) | 74,170 synthesized, 69,802 without buffers and ties, 96,237 placed; 1.716 mm2 of standard cells | 74,170 synthesized, 69,802 without buffers and ties, 95,723 placed; 1.622 mm2 | 74,170 synthesized, 69,802 without buffers and ties, 96,682 placed; 1.633 mm2 | the same layout | 74,200 synthesized, 69,862 without buffers and ties, 96,480 placed; 1.631 mm2 | the same layout | met against the corrected plan |
| utilization, outline | 56% at 3:2, outline fixed at RTL freeze | die 3.831 mm2, 2,390.40 x 1,602.72 um | the same outline | the same outline | the same | the same outline | the same | met |
| pins, routing layers, macros | pixels west, results east, bus and scan south; Metal2 to Metal5; macros 1.92 um apart | floorplan check 13 of 13 | floorplan check 13 of 13; LEF pins identical to 1.0 (273 pins, 460 shapes) | floorplan check 13 of 13; LEF pins identical to 1.0 | the same | floorplan check 13 of 13; LEF pins identical to 1.0 | the same | met |
| TopMetal2 | left to the chip | no shape (`make top-metal2`) | no shape (`make top-metal2`) | no shape (`make top-metal2`) | the same | no shape (`make top-metal2`) | the same | met |
| power at the workload | 1.0: reported; 1.1, and 1.2 and 1.3 at 120 MHz: at most 113 mW; at 133 MHz: reported | 133.4 mW at typical | 103.9 mW at typical (Power breakdown of release 1.1, in `runs/`) | 106.2 mW at typical (Release 1.2, in `runs/`) | 118.0 mW at typical, reported | 105.8 mW at typical (Release 1.3, in `runs/`) | 117.5 mW at typical, reported | met |
| clock network power | 1.1, and 1.2 and 1.3 at 120 MHz: at most 36 mW; at 133 MHz: reported | 52.3 mW (Power breakdown of release 1.0, in `runs/`) | 23.1 mW | 25.5 mW | 28.4 mW, reported | 25.0 mW | 27.8 mW, reported | met |
| static IR drop | 2% per rail | 0.146% VDD, 0.124% VSS at 133.4 mW | 0.103% VDD, 0.090% VSS at 103.9 mW | 0.098% VDD, 0.090% VSS at 106.2 mW | 0.108% VDD, 0.099% VSS at 118.0 mW | 0.102% VDD, 0.092% VSS at 105.8 mW | 0.114% VDD, 0.102% VSS at 117.5 mW | met |
| DRC | kit deck, no waiver | pass, 862 rules with the extra rules (SRAMs as black boxes, density not checked) | pass, 862 rules with the extra rules (the same limits) | pass, 862 rules with the extra rules (the same limits) | the same | pass, 862 rules with the extra rules (the same limits) | the same | met |
| LVS | clean | pass, 13 of 13 items (SRAMs as black boxes) | pass, 13 of 13 items | pass, 13 of 13 items | the same | pass, 13 of 13 items | the same | met |
| antennas | the kit's cumulative rule, at most 200, no waiver (up to 220 may stand, listed by net) | sign-off's check, SRAMs as abstracts: 0 nets; strict count not run | the same | the same | the same | sign-off's check, SRAMs as abstracts: 0 nets; strict count with the SRAMs' own gates and wiring (`make antenna-check`): 2 gates over 200 inside `u_mean_odd_frac/u_macro`, 262.9 on Metal3, at its `A_ADDR[5]` input (net `net39077`) | the same layout | not met in release 1.3; the release 1.4 layout (not signed off): 0 gates over 200 by the strict count |
| scan | every flop on 8 chains | 8 chains of 1,640 or 1,641 flops, shift passes (3,538 cycles) | 8 chains of 1,640 or 1,641 flops, shift passes (3,538 cycles) | 8 chains of 1,637 to 1,644 flops, shift passes (3,544 cycles) | the same | 8 chains of 1,640 or 1,641 flops, shift passes (3,538 cycles) | the same | met |
| hand-off views | built and consistent | `views-check` 29 of 29 items, 56 of 56 slacks within 0.7 ps (limit 5 ps) | `views-check` 29 of 29 items, 56 of 56 slacks within 1.1 ps | `views-check` 30 of 30 items, 88 of 88 slacks within 0.8 ps, at both grades | the same | `views-check` 30 of 30 items, 88 of 88 slacks within 0.7 ps, at both grades | the same | met |

The block is one flat level, so there is no hierarchy to time flat. Sign-off reads the SRAMs as
black boxes in DRC and LVS, so the 1.92 um seams between them are checked only by the floorplan
check, and the command does not check density.

## RTL freeze

The RTL was frozen at the content of commit f92329c with the first full pass. From there an RTL
change needs a reason from a report, a review or a failing test. One change has been made since:
the indirect memory read got a register stage (commit db82d7d), because the selection among the
macros' capture registers and the response register crossed the die twice in one cycle and missed
setup by 1.26 ns at the slow corner (ECO of the first full pass). The bench, coverage and mutants
were run again on it and pass. Release 1.3 changes the AXI4-Lite slave, the register block and
the assertions for the bus resets (Release 1.3, above), answering three faults that the bench and
`make gate-reset` show on release 1.2's RTL.
The outline that 56% utilization and aspect 3:2 give from it: core 2,370.24 x 1,580.04 um, die
2,390.40 x 1,602.72 um, die area 3.831 mm2 (`make outline`, first full pass).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tmu_pkg.sv` holds `PHASE_RANGE` |
| `tb/` | self-checking testbench and time-stamping SRAM models |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model checks and the generated cases (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` (one for each grade) and `shift`, the flows' SDC, and `write_sdc.py`, which writes the graded files from `constraints/source/` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | floorplan and scan check, netlist simulations, reports on the routed database |
| `signoff/` | sign-off configuration and the locked limits (open items go in `signoff/pending`) |
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, verification, design review, integration notes, and the stage-slack and cloned-register reports of the release run |
| `runs/` | run table, run records, report excerpts and the layout picture |

## Tools

The installed `signoff` command is the project's sign-off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`.
The model and its checks need Python 3 with pytest. The own netlist checks also use Icarus Verilog
and KLayout's Python module (`$PYTHON_EXE`), and the antenna check KLayout with the kit's antenna
deck.

Sign-off's antenna check, like the flow's `check_antennas`, reads the SRAMs as their LEF views and
does not see the gates and wiring inside them, and the kit's antenna deck counts a driver that only
an upper metal joins as protection at every metal. Neither fails on an SRAM input that breaks the
cumulative rule in the GDS, so nothing is open in sign-off for it, and `make antenna-check` (a
stricter run-time copy of the kit's deck on the final GDS, in Floorplan and clocking, Checks) stands
in for that part of the check.

## Test command

    make ci

This runs the model checks, `make sdc-check` (each grade's SDC and `design_133.json` equal what
`constraints/write_sdc.py` writes from their sources), `signoff run --only
lock,design,bench,coverage,mutants`, then `signoff run --only faults` (the two planted faults that
only the case `full_scale` shows, Verification, Runs), the flow through detailed placement, `signoff
run --early` on the placed database, the reset-bound check on the synthesized netlist, the floorplan
check and its run on spoiled settings, and the antenna check on its generated cases
(`antenna-check-spoiled`). `.ci/run` calls it with an empty HOME, as two jobs so that the RTL
checks run while the flow places the block. In one job it took 1,588 s in CI at 7032daa; as two
jobs it took 20 min 21 s from a fresh clone on this machine at 4 threads a job, beside other runs,
795 s at the release 1.1 commit 4a89266 (flow of release 1.1) on 7 cores beside the release run,
and 976 s at the release 1.2 commit 15c4185 (flow of release 1.2), also on 7 cores beside its release
run, and 21 min 1 s at 953f1e0 (release 1.3's RTL, bench and flow) beside the development run's
sign-off.
Other targets: `make bench`, `make full-scale` (the case `full_scale` alone), `make cases`, `make synth-report`, `make outline`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make eco`, `make reports` (stage slack,
cloned registers, port clocks, clock tree, TopMetal2, SRAM pins, worst paths), `make detours-grt`,
`make detours`, `make spoiled`, `make views`, `make views-check`, `make layout-picture`,
`make power-sources`, `make power-estimate` (workload power of any stage's database),
`make power-report` (power by cell class, unit and clock gate), `make lef-pins-check`,
`make sdc` (writes the grades' SDC and `design_133.json`), `make reset-bounds`, `make antenna-check`,
`make macro-diodes`, `make antenna-without-diodes` (the antenna check on a copy of the GDS without
its diodes), `make doc-reports`
(copies the stage table and the register list into `doc/`). `GRADE=133` selects the 133 MHz grade
for the sign-off configuration, the reports and the power breakdown, whose outputs then go to
`build/signoff/trancoso_tmu_133/`, `build/reports_133/`, `build/power-report_133/` and
`doc/*_133.rst`. The default is `GRADE=120`.

## Sign-off

    make signoff

rebuilds the block from a clean checkout to GDS and runs the two ECO rounds and the reroute of nets
that the extracted wires show split (`ECO_OPENS=1`, the default). The one layout is then
signed off at two speed grades, side by side: `signoff run signoff/trancoso_tmu.toml --record` at
120 MHz (`clk` 8.333 ns, `constraints/func.sdc`) and `signoff run signoff/trancoso_tmu_133.toml
--record` at 133 MHz (`clk` 7.5 ns, `constraints/func_133.sdc`, `design_133.json`), on 7 cores each
(`SIGNOFF_CORES_120`, `SIGNOFF_CORES_133`), with their logs in `build/signoff-logs/`. Both
configurations include `signoff/trancoso_tmu_common.toml`, which holds the tables that the grades
share, and each records its figures under its own name in `runs/signoff.csv`. The `shift` mode is
the same at both grades. `design_133.json` is written by `constraints/write_sdc.py` from
`design.json` and is not edited by hand.

The project's own checks follow (`make signoff-own`): the floorplan check, `scan-shift`,
`xstate-sim`, `netlist-latency`, `reports` at both grades, `detours`, the hand-off views with
`views-check`, the LEF pin check against release 1.0, the power breakdown at both grades,
`sdc-check`, `reset-bounds`, `gate-reset` (the gate-level sweep of `cfg_rst_n` across the bus
handshake), `antenna-check` and `macro-diodes` (antenna ratios on the GDS with the SRAMs' own gates
and wiring, and a diode on every SRAM net), and last `make spoiled`, which runs each own check on a spoiled input
where it must fail, those that take the grade at both. `reset-bounds` holds the release bound of
each reset port (`set_max_delay` from `rst_n` and `cfg_rst_n`) to the shortest period of the clocks
whose registers the port reaches, in the functional SDC of each grade, so `rst_n` is held to the
`clk` period and `cfg_rst_n` to the `cfg_clk` period. In release 1.3's release run the flow to
GDS took 63 minutes and the ECO 65 on 8 cores, the two sign-off runs side by side 3 h 7 min on 15
cores (DRC alone 11,190 and 11,121 s) and the own checks 1 h 42 min, beside the last DRC decks
(release 1.2: 62, 50, 133 and 50 minutes, one after the other; release 1.1: 50, 37, 127 for one grade and 31 minutes; release 1.0:
about 64, 40, 125 and 40 minutes). The two sign-off runs hold about 33 GB together while they run
(about 8 GB for each `signoff` process and 3 to 4 GB for each DRC deck), so on a 48 GB machine nothing
large may run beside them: in release 1.3's release run two more `signoff run` processes beside
them made the kernel end both. It runs outside CI. Only SIGNOFF PASS from the command at both grades,
with every own check passing, signs the block off. `FLOW_RELEASE=1.0`, `1.1` or `1.2` on the command line
builds and signs off this checkout's RTL with that release's flow settings; a build folder made for
one flow release starts again from synthesis for another. The released designs themselves are built
from their commits: release 1.3 from a691632, release 1.2 from 15c4185, release 1.1 from 4a89266 and release 1.0 from 88469c5;
the RTL of releases 1.0 to 1.2 was older.

## Hand-off views

`make views` writes them to `build/views/` from the final layout (`make signoff` builds them after
the ECO). They are built, not committed. The integration notes (Trancoso-TMU integration notes)
say how to use them. In release 1.3's release run:

| View | Files | Size |
|---|---|---|
| GDS with the SRAM cells merged in | `trancoso_tmu.gds` | 130.5 MB |
| LEF abstract (pins, obstructions on Metal1 to Metal5, TopMetal1 supply stripes as pins) | `trancoso_tmu.lef` | 52 kB |
| Verilog netlist, without and with supply pins | `trancoso_tmu.v`, `trancoso_tmu_pg.v` | 22.5 MB, 25.4 MB |
| SPEF at slow, typical and fast | `trancoso_tmu_{slow,typ,fast}.spef` | 101.8 to 101.9 MB each |
| standalone SDC per grade and mode | `trancoso_tmu_{func,shift}.sdc`, and `trancoso_tmu_func_133.sdc` for 133 MHz | 123 kB each |
| Liberty models per mode at slow and fast, for max and min analysis | `trancoso_tmu_{func,shift}_{slow,fast}[_min].lib` | 221 to 222 kB each |

Only the functional SDC differs between the grades. The GDS, LEF, netlists, SPEF and the Liberty
models, which are written from the 120 MHz SDC, serve both. `make views-check` also times the probed
ports with the 133 MHz SDC, on the block and on its models. In release 1.3's release run it held
them to one another and to the block's own timing: 30 of 30 items passed, and 88 of 88 slacks at
the probed ports, at both grades, agreed within 0.7 ps (release 1.2: within 0.8 ps; release
1.1: 29 of 29 and 56 of 56 within 1.1 ps, one grade). The LEF's 273 pins with 460 shapes and its
outline equal release 1.0's (`make lef-pins-check`), so a chip floorplan made for an earlier release
takes release 1.3 without change; its mean clock insertion delay at slow is 10 ps longer than
release 1.2's for `clk` and 18 ps shorter for `cfg_clk` (Trancoso-TMU integration notes, Clocks).
