# suni-ibc

suni-ibc is the intra-block-copy reference store of one core of a four-row wavefront HEVC
screen-content encoder. It keeps the last four reconstructed CTUs of each row that the four row
engines are encoding, answers their block-vector reads with a 4x4 luma block and its chroma, holds
every read until the region it touches has been written, and copies every reconstructed block to
the frame store over a 256-bit AXI4 write master. It is built in ASAP7 at 1.0 GHz as a top level,
`suni_ibc`, and one hardened partition, `ibc_window`, placed four times on the switchable supply
VDD_IBC. Each partition holds one engine's window in twelve 256x64 SRAMs. The top holds the engine
ports with their checks, the progress counters and slot tags, the response crossbar, the isolation
clamps, an AHB-Lite register port and the outbound buffer of two 256x128 SRAMs.

![Final top layout: the four partitions 2x2, the two outbound SRAMs at the ends of the north band, the monitor keep-out at the south edge](doc/images/suni_ibc_small.png)

The picture shows the routed top of run release 1.2, drawn by `make pictures`
(`flow/scripts/layout_picture.tcl`) from its final DEF, which draws the macros alone and so
matches release 1.0.1's; `doc/images/suni_ibc_final.png` shows the routed top of run release 1.2.
`doc/images/` also holds pictures of the partition's final layout and of the top's power grid.

## Release 1.2

Release 1.2 is commit bd345ee, the files that built its layout; the figures that its run recorded
in `runs/signoff.csv` came in at commit cbc25c6, which changes only `runs/`. A checkout of
bd345ee builds the same layout, and its sign-off's record check reads that file from cbc25c6
on. It mends three
faults and corrects the documents, with no new feature:

- An engine's `rsp_data` carried a dropped read's data in the first cycles of a core reset. The
  crossbar's data selects are now qualified with the reset (run suni_ibc reset and power faults).
- After POWER was changed while the block was enabled, the documented recovery could leave
  STATUS.idle low for good or a partition's progress out of step with its commits. The top now
  stops draining a clamped or stopped partition, lets the last drain's `wr_done` reach it before
  the clamps set or the clock stops, and counts writes, `wr_done` and restarts only on edges that
  the partition's clock takes (same run). The interface gives the recovery: CTRL = 0, POWER =
  0b100, STATUS.idle, CTRL = 0x3.
- In `func_off` the constraints held only POWER.clamp, which the clamps do not read, so paths out
  of the partitions were timed through open clamps. They now hold the four clamp copies too, and
  flat timing fails if a path leaves a partition in `func_off` (run suni_ibc func_off clamps).
- The interface and specification give the design's bounds where they said "a few cycles" or
  "about": a write's delay at the outbound buffer's port (up to three cycles), the step over
  blocks outside the picture (to t+12), the eviction hold's release (5 to 7 cycles) and the
  engine rule that avoids a deadlock against it, PROGRESS after a frame start, `ahb_hrdata`, an
  engine with no row in the picture, and ERROR after a core reset (at most five `hclk` cycles).

Each fault has a test that fails before the fix and passes after it: the bench runs
`+test=reset_response` and `+test=power_change`, and the flat-timing test's clamp cases. The
sign-off allows twelve bench runs, so four earlier runs were merged into two. The partition's
RTL and scripts are release 1.1's and its sign-off figures did not change; the top was
synthesized and laid out again from the fixed RTL with the same layout scripts, since the fix
changes the top's logic. No ECO script or patch was written for it.

Run release 1.2 (in `runs/`) built both levels from a clean checkout and an empty build folder
with the steps of `make signoff` (`SIGNOFF_ARGS=--record`), which also run the project's own
checks and `make handoff`, then ran each level's sign-off with `--release`.

- `ibc_window` (the partition): **SIGNOFF PASS** with `--record` and with `--release`.
- `suni_ibc` (the top): **SIGNOFF PASS** with `--record`, which wrote the figures of
  `runs/signoff.csv`, and with `--release`.
- The project's own checks pass: flat timing with its new `func_off` check, the netlist
  simulations and their faults, the clamp check, the engine-port register check, the drop at
  1.25 times the power, and the hand-off with every view read back (53 files).
- CI (`.ci/run` on a clean clone with an empty HOME) passed in about 20 minutes.

So release 1.2 is **signed off** at both levels.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| top setup / hold | +29.1 / +11.0 ps | +33.8 / +10.8 ps |
| flat setup / hold | +21.5 / +11.6 ps | +41.8 / +12.0 ps |
| top synthesized / placed cells | 27,863 / 45,213 | 27,917 / 43,767 |
| hold buffers and delay cells | 4,130 | 4,119 |
| clock insertion delay at SS (mean register arrival) | 387 ps | 446 ps |
| clock skew / port skew at SS | 58.8 / 38.4 ps | 59.7 / 37.2 ps |
| clock-pin slew at TT | 37.7 ps | 49.5 ps (limit 60) |
| top power, full-rate workload | 277.6 mW | 277.7 mW |
| static drop VDD / VDD_IBC / VSS | 1.24% / 1.55% / 0.92% | 0.53% / 1.55% / 0.72% |
| SLVT share at the top | 7.4% | 7.3% |

The top's new netlist (five more registers and changed gates) gave the same scripts another
clock tree: 677 buffers in place of 727, 59 ps later on average, with slower clock pins. Every
figure stays within the specification's limits and within release 1.1's targets except the skew
and port skew, which release 1.1 already missed (section Release 1.1). What changed the tree
this much was not traced.

## Release 1.1

Release 1.1 is commit c9f5c3d, the files that built its layout; the figures that its run recorded
in `runs/signoff.csv` came in at commit 482a884, which changes only `runs/`. A checkout of c9f5c3d
builds the same layout, and its sign-off's record check reads that file from 482a884 on. Release 1.1
was first cut at commit 4e8f4d7 (run release 1.1 first cut), whose flat setup missed the
release's target; run suni_ibc flat setup found the cause and met it with more setup kept in hand
at the routed repair, and the release was cut again with that one change to its scripts. It
recovers area and power at the top: the RTL, the bench, the SRAM
and clock-gate models, the specification's limits and the partition's layout are those of release
1.0.1 (the partition's final DEF, netlist and abstract are byte for byte release 1.0.1's). Run
release 1.1 (in `runs/`) built both levels from a clean checkout and an empty build folder with
`make signoff`, which also runs the project's own checks and `make handoff`, then ran each
level's sign-off with `--release`.

- `ibc_window` (the partition): **SIGNOFF PASS** in `make signoff` and with `--release`.
- `suni_ibc` (the top): **SIGNOFF PASS** in `make signoff` (with `--record`, which wrote the
  figures of `runs/signoff.csv`) and with `--release`.
- The project's own checks pass: flat timing, the netlist simulations and their faults, the clamp
  check, the engine-port register check, the drop at 1.25 times the power, and the hand-off with
  every view read back (53 files).

So release 1.1 is **signed off** at both levels.

What release 1.1 changed, all in the top's layout scripts and constraints (run suni_ibc area
recovery causes, then runs suni_ibc area recovery trials and suni_ibc flat setup):

- The layout's estimates follow the extraction rules, which the routed repair and the sign-off
  read, so the tree is built and the global routes are judged on wires priced as they will be
  extracted.
- The top's clock tree is built of SLVT buffers with a slew aim at the registers: 727 tree buffers
  in place of 863, and a mean insertion delay at SS of 387 ps in place of 516.
- Scan chains are ordered by clock net after the tree, which cut the shift hops between clock nets
  from about 4,400 to 1,000.
- Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars with
  every fractional-drive cell.
- The outputs lose the 15 ps port hold margin, which the flow, 38 ps more pessimistic there than
  the sign-off, did not need; the inputs keep it, since the flow reads them up to 11 ps better.
- The setup repair on the global routes adds no buffers by its moves and no hold margin; the
  routed repair sizes a late port register's leaf in place of taking it out, and takes back any
  change that grows a register's clock slew.
- The top's layout runs on a fixed 4 threads, the count its trials were judged on.
- The routed repair keeps 30 ps of setup in hand in place of 20, which covers the gap between its
  own timing and flat timing on the top's input paths (run suni_ibc flat setup).

| figure | release 1.0 | release 1.1 | release 1.1 target |
|---|---|---|---|
| top placed cells | 56,484 | 45,213 | at most 46,000 |
| hold buffers and delay cells | 10,886 | 4,130 | at most 5,000 |
| setup buffers kept on the global routes | 6,214 | 0 | none on paths that meet |
| clock insertion delay at SS (mean register arrival) | 516 ps | 387 ps | below 516 ps |
| clock skew at SS | 58 ps | 58.8 ps | below 58 ps: **missed** |
| port skew at SS | 32.6 ps | 38.4 ps (limit 50) | at most 32.6 ps: **missed** |
| top power, full-rate workload | 278.8 mW | 277.6 mW (the top's own cells 24.1 to 22.9 mW) | below 278.8 mW |
| top setup / hold | +13.9 / +10.7 ps | +29.1 / +11.0 ps | no worse |
| flat setup / hold | +20.1 / +11.1 ps | +21.5 / +11.6 ps (first cut +17.6 / +11.6 ps) | no worse |
| static drop VDD / VDD_IBC / VSS | 0.53% / 1.55% / 0.65% | 1.24% / 1.55% / 0.92% (limit 2.1%) | within the limits |
| SLVT share at the top | 13.0% | 7.4% | at most 25% |

Two targets are missed and stay open. The skew and the port skew stayed missed after four
attempts each (run suni_ibc area recovery trials, section Targets that the trials missed; their
best figures, 58.7 and 38.2 ps, came in the first cut, and the release reads 0.1 and 0.2 ps more,
a difference not traced): the skew is set by a dozen registers of engine 2's read unit behind one clock gate whose
branch runs across the engine, the port skew by two port registers on one leaf that the routed
repair could not bring nearer the mean without breaking the clock slew limit. Both stay within
the sign-off's limits. Flat setup, which the first cut missed by 2.5 ps on `axi_bvalid` into the
AXI master's outstanding-write count, is met: flat timing reads the top's input paths lower than the
sign-off (+17.6 against +24.1 ps at the worst in the first cut), and the routed repair now keeps enough setup in hand to cover that
(run suni_ibc flat setup; a trial with useful skew on those registers was worse and was
dropped). The VDD and VSS drops rose with the new tree and stay within their limits (run release
1.1). Every check that passed in release 1.0 passes, and the pending list is still empty.

Release 1.0 is commit bc8c41f (run release 1.0). Its commit still builds: a clean checkout of it
with an empty build folder was rebuilt in run release 1.0.1 (section Release 1.0 rebuilt) to the
same DEFs and netlists; it was not rebuilt again for release 1.1, whose tools and kit are the same.

## Release 1.0.1

Release 1.0.1 is commit 2f6a8ca. It corrects what the hand-off of release 1.0 gave the chip and
what the documents claimed, and it closes the one item that release 1.0 left open. Its run from a
clean checkout and an empty build folder (run release 1.0.1, in `runs/`) first ran `make handoff`,
which built both levels from their sources and wrote and read back every view, then `make
signoff` and the sign-off of each level with `--release`. All figures below come from that run.

- `ibc_window` (the partition): **SIGNOFF PASS**, with and without `--release`.
- `suni_ibc` (the top): **SIGNOFF PASS**, with and without `--release`.
- The project's own checks pass: flat timing, the netlist simulations and their faults, the clamp
  check, the engine-port register check, the drop at 1.25 times the power, and the hand-off with
  every view read back.

So release 1.0.1 is **signed off** at both levels. The run took 2 hours 31 minutes on the machine's 15
cores; the figures, the verdicts and the hand-off's manifest are in the run's record.

What release 1.0.1 changed:

- The top's abstract LEF leaves the 25 x 25 um monitor keep-out open on every layer, and gives its
  M8 and M9 mesh as supply pins with no obstruction. Release 1.0's abstract obstructed every
  layer across the whole outline (run suni_ibc hand-off abstract and reset arcs).
- The top's Liberty views carry no arc on `rst_n` and `hresetn`. Release 1.0's views gave both
  asynchronous resets a false setup arc against the clock.
- The hand-off read-back fails on either fault, on missing or obstructed M8 and M9 supply shapes,
  on signal wiring there, and on partition shapes on M7 and above, each with a bad case in
  `tests/cases/`. `make handoff` now also completes from an empty build folder, where release 1.0's
  stopped after building the layouts, because it checked for them before they were built.
- The top's DRC item was no fault of the sign-off. Three of its four marker places had never
  been in a window of the partition's own DRC, and at the fourth the deck flagged the same rule
  inside the SRAM's outline. The cause was in the partition's grid: a via from an M5 strap onto an
  SRAM's supply stripe stood 27 nm from the routed wires at the SRAM's pins. Those vias are
  removed (165 of them), the partition's netlist, placement, routing and timing views are
  unchanged, and the top's DRC passes (run suni_ibc DRC marker places). The pending list is empty.
- The interface specifies what the block does after a core reset taken while VDD_IBC is off and
  what software then does (*suni-ibc interface*, section Power sequence).
- The pipeline model's drain hold was traced: its `DRAIN_HOLD` is the counter's load, which
  blocks the drain one cycle longer, so the model needs the same four cycles as the hand count and
  the ports (*suni-ibc specification*, section Model checking).
- The README, specification, integration notes and review table were read against run release
  1.0 and corrected where they no longer held.

The layout of release 1.0.1 equals release 1.0's except for those 165 vias. The top's DEF, both
netlists and both levels' parasitics are byte for byte release 1.0's, and so are the partition's
views, from which the top is built. Every timing, power, drop and cell figure of run release 1.0.1
was release 1.0's; the table below gives release 1.1's.

Release 1.0 is commit bc8c41f (run release 1.0). Its commit still builds: a clean checkout of it
with an empty build folder gave DEFs and netlists equal to release 1.0's byte for byte and GDS
files of the same geometry (run release 1.0.1, section Release 1.0 rebuilt). Its `make handoff` stopped there at the
fault named above, and a second call in the same folder wrote and read back all 53 files.

RTL freeze was declared at commit 43ebb91. The engine ports and the packer changed after it, for
the reasons in the specification's section Engine write port, at commit 8ab35ed. The top's grid
changed at commit 0fcc450 (M7 straps every 2.7 um over the partitions), which brought the VDD_IBC
drop from 2.33% to 1.55% (run suni_ibc partition straps).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz | partition +160.2 ps; top +33.8 ps; flat +41.8 ps | release 1.2 |
| hold at FF | met | partition +12.5 ps; top +10.8 ps; flat +12.0 ps | as above |
| AHB-Lite clock, scan shift | 400 MHz asynchronous; 100 MHz | every mode constrained; shift passes at both levels | as above |
| uncertainty | 30 ps setup, 8 ps hold | in the constraints; sign-off `sdc` passes at both levels | as above |
| port budgets | engines 400 ps, AXI 500 ps, AHB 1.1 ns | in the constraints; port skew 37.2 ps of 50 at the top | as above |
| modes | func, func_off, shift | both levels pass timing, slew and the clock checks in every mode; in `func_off` no path leaves a partition | as above |
| SLVT share | at most 25% of cells | partition 0.0%; top 7.3% | release 1.2, own script on the final netlists |
| partition utilization | 53% | 52.96% | release 1.2, own script on the final DEF |
| top outline | 1.2:1, channels at most 12 um | 420.4 x 350.4 um (1.2:1), channels 10 um, keep-out clear below M8, and open on every layer in the abstract | release 1.2, own scripts on the final DEF and the abstract |
| die areas | at most 19,760 and 169,200 um2 | partition 19,731 um2; top 147,308 um2 | release 1.2 |
| static drop at 1.25x the full-rate power | 3% a rail (0.3% partition and 2.1% top at 1x) | partition 0.17%; top VDD 0.53%, VDD_IBC 1.55%, VSS 0.72%; both levels at 1.25x: VDD 0.67%, VDD_IBC 2.15%, VSS 1.12% | release 1.2 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass; the top's DRC judges no marker (8 in release 1.0) | release 1.2 |
| read interval | at most 3.0 cycles | 3.000 | release 1.2, bench workload run |
| write interval | at most 6.0 cycles | 6.000 | release 1.2, bench workload run |
| read latency | at most 10 cycles | 10 | release 1.2, every bench run |
| cells | about 22,000 a partition, 16,000 top, 104,000 placed | partition 7,391 synthesized, 10,460 placed; top 27,917 synthesized, 43,767 placed; 85,607 placed in all | release 1.2 |
| SRAM macros | 50 | 48 `fakeram_256x64` in the partitions, 2 `fakeram_256x128` at the top | |
| scan | full scan, chains of about 1,200 flops | partition 4 chains of 801 to 803; top 8 `clk` chains of 1,141, one of 1,133 and one `hclk` chain of 101 | release 1.2, netlist simulations on the final netlists |
| isolation clamps | one AND gate at every partition output pin | 1,564 clamps, each at most 3.443 um from its pin, nothing else on the pin's net | release 1.2, own clamp check on the final DEF |
| power-down simulation | no unknown at the outputs or in always-on flops | passes for each partition alone, all four, and after a disable that leaves partial groups | release 1.2, netlist simulations on the final netlists |
| coverage | 90% of lines and branches | top 99.8% and 99.8%; partition 100% and 100% | release 1.2 |
| mutants | at least 85% of all, 70% of control mutants | top 100% and 100%; partition 96.7% and 100%, or 93.3% and 85% by its own bench alone, which counts at a release | release 1.2 |

The run names refer to the records in `runs/`. Figures that involve the SRAMs rest on the kit's
abstract, typical-only SRAM views and are estimates.

The cell counts miss the plan in both directions. The partition is about a third of its planned
size even at the largest accepted write buffer depth (10), because its read path is narrow and
clock gating replaced the hold multiplexers. The top is larger than its plan, because the
outbound buffer keeps four 256-bit beat registers an engine, and because the tree, the ports and
the repairs add 15,850 cells to its 27,917 synthesized ones, 4,119 hold buffers and delay cells
among them (run release 1.2; 17,350 with 4,130 in release 1.1, and 28,621 with 10,886 hold
buffers and 6,214 buffers of the setup repair on the global routes in release 1.0). Neither is padded or cut. The specification's limits give the planned
sizes as 44,000 and 32,000 cells, twice the estimates, and the size check allows 1.5 times
those.

## What is closed and what is open

Closed:

- specification, interface and review table (`doc/`), the Murphi models (`make model`, with the
  drain hold traced) and the Python reference model with its tests;
- full RTL of both levels, with the registered engine ports and the packer's zero lanes reviewed
  (findings A1 to A8) and covered by the bench;
- the self-checking bench (twelve runs, including a 3840x2160 frame and the widest picture), a
  partition bench, coverage and mutants in CI, and the bench report (`tb/README.rst`), with every
  surviving mutant settled by a test or an equivalence proof;
- both levels to GDS with views, the UPF, the bump assignment (`flow/suni_ibc/bumps.csv`) and
  the pin orders (`doc/pins/`), and `make handoff`, which builds any missing layout, collects and
  reads back every view, and checks the abstracts' keep-out and supply layers and the views'
  reset pins;
- the integration notes (`doc/integration.rst`);
- the project's own scripts: scan shift, reset and power-cycle simulations on the final
  netlists, flat timing across the hierarchy with its check that no path leaves a partition in
  `func_off`, the clamp check, the engine-port register check, the drop at 1.25 times power, and
  the layout checks of both levels, each seen to fail on bad inputs. The constraints set no slew limit on clock paths, so no clock-pin slew check of our own
  is owed; the sign-off's own clock slew check passes at both levels.

Open: nothing in `signoff/pending`. Release 1.1's own targets for the top's clock skew (below
58 ps) and port skew (at most 32.6 ps) stay missed. In release 1.2 the skew reads 59.7 ps, 0.9 ps
more than release 1.1's 58.8 ps, and the port skew reads 37.2 ps against 38.4 ps. The port skew is
within the sign-off's 50 ps, and the sign-off sets no limit on the skew itself. The
bench does not check the cycles in which a read behind an opening write is accepted, so a drain
hold shortened to four cycles passes it once the RTL's two drain-hold assertions are removed; only
those assertions pin the hold (*Ordering protocol models*, section Fault variants). The copies'
latency on AXI is timed only in the bench's full-rate workload run, against the RTL's own figures
(*Testbenches*, section Copy latency). The west band's
overflow on the global routes (about 1,400 gcells at the first route, 1,736 edges in release 1.0),
which the detailed router clears, is not removed either: it needs a wider band or routes over
partition 0 on M7. The integration notes list what the block leaves to the chip
and the points still open outside the sign-off, among them that scan capture is neither
constrained nor simulated, that the VDD_IBC ramp has not been analysed, and that the core reset
taken while VDD_IBC is off is specified from the RTL but not simulated.

## Using the repository

The project needs these tools on the path: the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), the simulator Verilator, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Python 3.11, `rumur` for the models, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps they run.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the lock, design, bench, coverage and mutant checks on both levels, the reference model's
tests, the project's own checks on their bad inputs, the partition from synthesis through
placement with its placed-design, floorplan and scan checks, the equivalence check of the placed
netlist against the RTL, the power-intent check on the synthesized top, and the early sign-off
check on both levels.

`make signoff` builds each level from its floorplan to GDS, runs its whole sign-off, and then the
project's own checks and the hand-off (`build/handoff/`). It fails while any miss remains.
`SIGNOFF_ARGS=--record` writes the sign-off's figures to `runs/signoff.csv`. `make handoff` builds
a final layout only where one is missing, collects GDS, LEF, Liberty at three corners, netlists,
SPEF and the SDC of every mode for both levels with the UPF, bumps, pin orders and power-down
simulation, reads each view back and writes a manifest. Other targets: `make pictures`, `make model`,
`make bench-four-state`, `make -f tools/netlist_sim.mk netsim` and
`make -f tools/flat_timing.mk flat-timing`. The integration notes are in `doc/integration.rst`.

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the partition bench, and the netlist benches in `tb/netlist/` |
| `tests/` | our own models of the kit SRAMs and clock gate, bad inputs of the own checks |
| `model/` | Python reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | flow settings of both levels, the layout hooks and the hand-off make file |
| `upf/` | power intent |
| `scripts/` | own checks and generators |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, design review, pin orders, pictures |
| `runs/` | the run table and a record of each decisive run |
