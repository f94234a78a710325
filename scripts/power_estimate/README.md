# Workload power estimate

This is the block's power in the testbench's workload at the typical corner (1.20 V, 25 C), worked
out on any stage's database. We use it to compare clock-tree and clock-gate candidates at the
clock-tree stage. Every candidate renames clock buffers, gate copies and hold buffers, and OpenSTA
takes a clock pin without activity to toggle every cycle, so each database gets activity from its
own netlist instead of from an earlier run.

    make power-estimate POWER_ODB=build/flow/results/ihp-sg13g2/trancoso_tmu/base/4_cts.odb \
      POWER_OUT=build/power-estimate/cts [POWER_SPEF=typical.spef] [POWER_CORES=4]

Without `POWER_SPEF` the wires are estimated from the placement. On 4 cores a run takes about
4 minutes, most of it in the Verilator build.

## How it works

1. OpenROAD writes the database's netlist without fill, decap, tap cells and antenna diodes.
2. The netlist is built with the locked testbench and the Liberty-derived cell models of the scan
   shift simulation (`scripts/scan_shift/cell_models.py`) under Verilator with `--trace-saif`, as
   zero-delay logic. `power_trace.sv` is bound into `tmu_tb` and opens the SAIF when the run is
   given `+saif=FILE`, so the testbench itself is unchanged. `trace.vlt` leaves the insides of the
   cell and SRAM models untraced. `--trace-underscore` is needed, because Verilator leaves out
   every signal whose name starts with an underscore, and most of Yosys's nets do.
3. The workload (`+test=workload +period_ns=8.333`) runs from a random start state and must end with
   BENCH PASS. The SAIF covers the whole run, 75.409 us.
4. `saif_activity.py` turns the nets of `tmu_tb/dut` into transitions per second and the fraction
   of time high.
5. A separate OpenROAD session (`power.tcl`) reads the typical Liberty files that `TYP_LIB_FILES`
   in `flow/config.mk` names, the database, `constraints/func.sdc` with the clocks propagated, and
   the SPEF or the placement estimate. Each connected pin of a leaf instance then gets the activity
   of its net through `sta::set_power_pin_activity`, and the power is reported.

The project's fitted wire values (`flow/layer_rc.tcl`) exist only for the slow and fast corners,
at 1.12 and 0.88 times nominal capacitance. The placement estimate therefore takes their mean,
which is the nominal value, on top of the platform's `setRC.tcl`.

## Names

The database puts a backslash before each bracket that is not a bus subscript
(`u_framing/g_set\[0\].g_column\[3\].u_column_gate/u_cell_split5`). The netlist, the SAIF and every
table written here leave the backslashes out, as sign-off's power table does, so the pin above is
`u_framing/g_set[0].g_column[3].u_column_gate/u_cell_split5/GATE`. The SAIF writes a vector bit as
`m_pix_tdata\[3\]` and an escaped scalar as `bank_write_addr[3]`. Both lose the backslash, and two
nets that would then read alike stop the conversion.

## Results

| File in `POWER_OUT` | Contents |
|---|---|
| `instances.tsv` | `instance cell internal_w switching_w leakage_w total_w`, one row per leaf instance |
| `activity.tsv` | `pin density_per_s duty` for every connected pin that got activity (pin is INSTANCE/PIN) |
| `summary.txt` | `report_power`, the total of the instance table, and the coverage of pins and clock pins |
| `net_activity.tsv` | the activity of each net of the netlist, as read from the SAIF |
| `clock_nets.txt` | nets that reach a clock pin |
| `missing_pins.txt` | connected pins whose net has no activity, with the net |
| `times.txt` | seconds taken by the netlist, build, run and power steps |

## Checks

The estimate fails when the bench does not build, the run does not end with BENCH PASS, the SAIF
is missing, or a traced net is not a net of the database. The netlist writer's own `_NC1`, `_NC2`
and so on (unconnected outputs such as unused SRAM data bits) are the only exception. It also
fails on any error of the power session and on any warning that a name was not found. At least
95% of the connected pins must get activity, and 95% of the clock pins on their own (pins that
OpenSTA finds in a clock network).

`make power-estimate-spoiled`, with the same `POWER_ODB` and `POWER_OUT` as a finished run, runs
the estimate twice on spoiled copies of that run's inputs, and passes only if each fails for its
own reason. The first takes the nets in `clock_nets.txt` out of the activity, so the clock pins'
coverage drops to 0%. The second turns every `sg13g2_nand2_1` of the netlist into `sg13g2_nor2_1`
(a netlist can be given in `POWER_VERILOG` instead of being written from the database), so the
workload ends with BENCH FAIL. On the clock-tree database it took 3 min 21 s and failed as it must,
with `clock pins with activity: 0 of 27866 (0.00%)` and then
`POWER FAIL the workload run did not end with BENCH PASS`.

## Release 1.0

We ran the estimate on the final layout with sign-off's extraction at the typical corner, and on
the clock-tree database with placement estimates. Every connected pin got activity in both runs.
The classes below are the same for both tables: buffers and inverters that drive a clock net, the
`sg13g2_slgcp_1` gates, the flops and the latch, and the SRAMs.

| Power (mW) | Sign-off, final layout | Estimate, final layout with SPEF | Estimate, clock tree with placement |
|---|---|---|---|
| clock buffers | 40.238 | 40.245 | 40.305 |
| clock gates | 10.360 | 10.363 | 10.369 |
| registers | 40.963 | 40.685 | 40.742 |
| SRAMs | 25.708 | 25.626 | 25.626 |
| other logic | 16.155 | 16.128 | 15.745 |
| total | 133.424 | 133.048 | 132.789 |
| pins with activity | 321,251 | 321,251 of 321,251 | 320,019 of 320,019 |
| clock pins with activity | | 27,870 of 27,870 | 27,866 of 27,866 |

The times on 4 cores were 3, 183, 10 and 53 s (netlist, build, run, power) on the final layout and
1, 194, 11 and 35 s on the clock-tree database.

The estimate is 0.38 mW (0.28%) under sign-off. Run from the zero start state instead, the activity
of every pin equals sign-off's to within one transition, and 0.42 mW remain. All of it is in the
SRAMs and the logic on their read data (the `s02_read_data` flops and the `sg13g2_buf_4` buffers
after the SRAM outputs), while the clock tree and the rest agree within 0.01 mW. The kit's
Liberty, which this estimate reads as it stands, times the SRAM outputs from the clock, while
sign-off's session reads SRAM models with combinational output arcs and no clocks. We did not
reproduce sign-off's figure for these cells exactly. The random start state adds 0.04 mW.

## Limits

- The simulation has no delays, so glitches are not counted and combinational switching is a
  lower bound, as it is in sign-off.
- Verilator counts the value that each net takes at time 0 as one transition, which adds at most
  13,261 transitions per second to a net (0.006% of the clock's rate).
- With the kit's SRAM Liberty, OpenSTA puts no switching power on the SRAM outputs (0.08 mW in
  sign-off).
- Placement estimates at the clock-tree stage know nothing of routing detours or coupling.
