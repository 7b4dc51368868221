# Link subcarrier out-of-context timing

These runs place and route `link_subcarrier` alone (four frame trackers with
their metric RAMs and the common write address) on the LFE5U-85F in CABGA554.
The link clock is 125 MHz, and the target is 167 MHz, a third above it, so that
the top-level placement has room. You repeat a run with:

```sh
runs/ooc/link/run_ooc.sh synth
runs/ooc/link/run_ooc.sh 8 heap 1     # speed grade, placer, seed
```

The script fails when nextpnr fails, when the log has no frequency line, or
when the clock misses 167 MHz. Logs and reports go to `build/link/ooc/`.
`--out-of-context` leaves the clock on general routing, and
`--timing-allow-fail` is used only so that a failing run still writes its
report.

## Result

The last two rows are the netlist with the coded multiframe count, the history that
restarts with the epoch and the held loss report. The other rows are the
netlist before those changes, which had the same pipeline.

| Run | Grade | Placer | Seed | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|
| final | 8 | heap | 1 | 172.59 | EBR output to its first register, 4.26 ns + 1.53 ns routing |
| final | 8 | heap | 2 | 171.76 | same, 4.26 ns + 1.56 ns |
| final | 8 | heap | 3 | 169.69 | same, 4.26 ns + 1.63 ns |
| final | 8 | static | 1 | 187.27 | same, 4.26 ns + 1.08 ns |
| final | 7 | heap | 1 | 147.51 | same, 5.05 ns + 1.73 ns |
| final | 7 | static | 1 | 156.67 | 6.38 ns, candidate stage into `candidate_mfc_next` |
| coded count | 8 | heap | 1 | 170.79 | EBR output to its first register, 4.26 ns + 1.59 ns |
| coded count | 7 | heap | 1 | 146.65 | same, 5.05 ns + 1.77 ns |

Grade 8 meets 167 MHz on all four runs, with 1.6% to spare on the worst seed.
Grade 7 closes the 125 MHz link clock with 18% to spare but misses the
167 MHz margin on both placers. On the heap placer the EBR clock-to-output
delay alone is 5.05 ns there.

After synthesis the four lanes of the last netlist use 4,770 LUT4, 430 CCU2C,
6,191 flip-flops and 24 DP16KD. After packing that is 6,132 of the 83,640
TRELLIS_COMB cells.

## Closure steps

The first netlist ran at 69 MHz. Each fix below removed the path that the
previous run reported, and the later rows are grade 8, heap placer, seed 1
unless noted.

| Step | Fmax (MHz) | Worst path | Fix |
|---|---|---|---|
| 1 | 68.96 | 14.5 ns, locked rotation mux through the lock check, loss, candidate exclusion and the next-count adder | Select the locked rotation a cycle early, and split the step into a lock check stage and a candidate stage one cycle behind it |
| 2 | 142.35 | 7.03 ns, lock position compare in the candidate stage through `lock_set` into the check stage | Compare with the expected position in the check stage and register it |
| 3 | 161.58 | 6.19 ns, position wrap compare and frame length compare into the restart logic | Register the wrap (`at_last`) and the length compare, and apply new settings at the first wrap a cycle after their update |
| 4 | 145.90 | 6.85 ns, candidate registers through `lock_set` into the enables of the check state | Suppress only the check marker, because a lock in the candidate stage overrides every other check update, and register the candidate and lock match |
| 5 | 158.43, 164.07 (seed 2) | 6.31 ns, EBR output 4.26 ns and 2.05 ns of routing to a register placed next to the bank mux | Add a second register after each EBR before the bank mux, and read the RAM a cycle earlier |
| 6 | 170.18 | 5.88 ns, payload index compare in the buffer word stage | Keep a registered `payload_open` flag |
| 7 | 172.59 | 5.79 ns, EBR output to its first register | Not fixed, see below |

Report lines of step 1 and step 7:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_tracker.lock_record_rotation_TRELLIS_FF_Q.Q
...
Info:      setup  0.00 14.50 Source g_lane[3].u_tracker.candidate_mfc_next_TRELLIS_FF_Q_7.DI
Warning: Max frequency for clock 'clk': 68.96 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  4.26  4.26 Source g_lane[2].u_tracker.u_metric_ram.g_bank[4].memory.0.0.DOB13
Info:    routing  1.53  5.79 Net g_lane[2].u_tracker.u_metric_ram.bank_data[85] (55,22) -> (55,3)
Info: Max frequency for clock 'clk': 172.59 MHz (PASS at 167.00 MHz)
```

## Open points

The remaining path is the unregistered EBR output. yosys maps the metric RAM
to DP16KD with `REGMODE_B` set to `NOREG` and has no option to use the EBR
output register, and the placer still puts the first slice register up to 19
rows away from its EBR. Instantiating DP16KD with `REGMODE_B = "OUTREG"`
removes the 4.26 ns (5.05 ns on grade 7) clock-to-output delay from the
slice paths, but it needs a blackbox declaration of DP16KD in the synthesis
read and a DP16KD model with the output register for any netlist simulation.
A trial netlist with that instance (kept in `build/link/prim/`, not in
`rtl/`) reached 159.18 MHz on grade 7 with the heap placer, seed 1, and its
worst path moved to the candidate stage (6.28 ns, `lock_set` into the enables
of the lock registers). The repository keeps the inferred RAM until the
synthesis flow reads such a declaration.

The static placer did not converge on the step 4 netlist. Its penalty grew
linearly up to iteration 8,740, and the run was stopped after 22 minutes. On
the final netlist it converged after 493 iterations. The script now stops
nextpnr after 30 minutes and reports the run as failed.

Hold was not examined here. The link clock has no global buffer out of
context, so hold and clock skew must be checked in the top-level runs.

The skew buffer was not placed here. Its read data leaves the EBR without a
register, as the one-cycle read latency requires, so the EBR clock-to-output
delay (4.26 ns on grade 8, 5.05 ns on grade 7) comes out of the 7.69 ns core
period before the first core register, and the core runs must cover it.
