# Hoarfrost-SDA: Streaming File-Digest Cluster

Hoarfrost-SDA computes a locality-sensitive digest of every file carried on one link
direction of an inline reassembly inspection chip. In-order payload for up to 2,048 open
files arrives on a 128-bit credit-based ingress. A central spine steers each beat by its
file context to one of eight hardened lanes (`digest_lane`, seven SRAM macros each), which
hash 3 bytes a cycle into 64 bucket counts and emit a 192-bit record at file close on a
64-bit valid/ready egress. A register ring on its own 100 MHz clock reads the status of
the top and of every lane. The design is implemented in ASAP7 at 1.125 GHz as two levels:
the lane, laid out once and placed eight times, and the cluster top `digest_cluster`.

<img src="runs/pictures/digest_cluster_final.png" alt="Routed cluster: eight lanes in mirrored pairs around the spine" width="480">

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review record and the integration notes with their
insertion-delay table.

## Releases

Each release is listed in the following table with its revision and the run that signed
it off. Revision 1 is the frozen RTL. Revision 2 (Interface Specification, section 5.5)
adds the buffer-full flag to `LEVEL` and new `IDENT` values as a metal-only change of
revision 1's layouts (plan, section 12). Revision 1 still builds: `make` builds both.

| Release | Revision | Commit | Signed off by | What changed |
|---|---|---|---|---|
| 1.0 | 1 | e79ebf1 | R12: `make signoff` with the release bars in a fresh clone, 64 minutes | first release |
| 1.1 | 1 | 1ff0038 | R16: the same command in a fresh clone, 78 minutes | cluster pins inside the die, views read back their DEF and database, LVT clock cells and a slew-aware balance at the top, ring inputs with a -10 ps hold bound, hold repaired on the extracted top, spare cells in both levels |
| 1.2 | 1 | cc4c226 | R18: the same command in a fresh clone, 109 minutes | cluster timing views that agree with flat timing (per-corner and per-mode views from sign-off's extraction, stated mean clock arrival), a buffer at the `ring_clk` pin, ring and core branch roots sized on the extracted top, the port-class comparison as a project check |
| 1.3 | 1 and 2 | bead299 | R21: the same command in a fresh clone, with the locked limits beside it, 216 minutes | revision 2 as a metal-only change of both levels on their spare cells, its two sign-off configurations, benches and checks; the scan check judges only scan paths and accounts for every unscanned flop |

Release 1.3 (commit bead299) is the latest signed-off release. It holds both
revisions. Its release run R21 (`make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release` in a
fresh clone of bead299 with an empty build folder and the locked limits beside it,
`runs/r21_release_1_3.rst`) ended with exit status 0 after 216 minutes. It gave SIGNOFF
PASS, with `lock`, the release bars and the record compared, for `digest_lane` (29
checks), `digest_cluster` (30), `digest_lane_eco` (30) and `digest_cluster_eco` (31,
`levels` on the revision 2 lane's report). Among revision 2's checks are `frozen` (base
layers, ports, pins, pin order, outline and clock tree kept), `equiv` against the
resynthesized patched RTL, and the goals of no cell added, removed, resized or moved.
Both revisions' hand-off views were written and read back, the revision 2 netlist bench
passed 5 of 5 cases, and all twelve of the project's checks passed on each revision.
`runs/signoff.csv` was written again from R21's build with the record's checks, and
came out unchanged.

The table below gives each target of the specification against what was measured for
both revisions in the release run R21 (commit bead299). Revision 1's figures equal
those of release 1.2 (R18), and revision 2's those of its first build (R19). Flat figures come from the
project's flat-timing check with sign-off's extraction. Sign-off figures come from its
full runs, whose excerpts are in `runs/signoff/`, and the project's checks from
`runs/checks.txt`.

| Target | Limit | Revision 2 (R21) | Revision 1 (R21) | Check |
|---|---|---|---|---|
| Setup at SS with OCV and uncertainty, `func` | slack >= 0 | lane +43.2 ps, cluster +15.6 ps | lane +43.2 ps, cluster +15.2 ps | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | lane +16.1 ps (FF), cluster +15.0 ps (FF) | lane +16.1 ps, cluster +15.0 ps | sign-off slack |
| Flat timing, cluster and eight lanes, extracted by sign-off | slack >= 0 | setup +16.3 ps (SS), hold +15.0 ps (FF) | +16.3 ps, +15.0 ps | check-flat-timing |
| Top's own timing and cluster view against flat timing, every port class, SS, TT and FF, both modes | agree within 5 ps | within 4.8 ps (top), 4.7 ps (view) | within 4.7 ps, 4.5 ps | check-port-classes |
| Insertion delay, cluster `clk` pin to any flop or SRAM clock pin | <= 595 ps | 468.4 ps (SS), 315.2 ps (FF) | 468.4 ps, 315.2 ps | check-clock-tree |
| Skew across both levels | <= 100 ps | 60.5 ps (SS), 48.5 ps (FF) | 60.5 ps, 48.5 ps | check-clock-tree |
| Lane port budgets in all eight contexts, both modes | margin >= 0 | worst `func` input hold +31.4 ps, `shift` input hold +14.8 ps | +31.4 ps, +14.8 ps | check-port-budgets |
| Static IR drop at SS | lane 1%, top 2% | lane 0.52% (VDD), 0.49% (VSS); cluster 0.88%, 0.77% | the same | sign-off ir |
| Die area (outline at RTL freeze) | lane 24,650 um2, cluster 244,200 um2 | 24,641 um2, 244,182 um2 | the same | sign-off goals |
| Metal-only change | no cell added, removed, resized or moved | none; lane 22 nets and top 11 rerouted | n/a | sign-off frozen, goals |
| GDS outline; lane LEF | equal to LEF and DEF; revision 2 lane LEF equal to revision 1's | equal at both levels; equal | equal | views step |
| Ingress throughput (workload run) | >= 15.0 B/cycle | 15.85 B/cycle | 15.85 B/cycle | cluster bench, sign-off goals |
| Ingress to farthest lane buffer | <= 6 cycles | 5 | 5 | check-latency |
| Buffer release to `in_credit` | <= 6 cycles | 4 | 4 | check-latency |
| Lane utilization at the floorplan | 52% | 51.9% (54.3% routed) | the same | check-utilization |
| SLVT share of cells | <= 25% | lane 9.1%, cluster 0% | the same | check-slvt-share |
| Hold buffers | < 10% of cell area per level | lane 4.3%, cluster 5.5% | the same | check-hold-buffers |
| Spare cells | a few percent of cell area | lane 360 cells (0.96%), 10 used; cluster 240 (1.55%), 4 used | lane 360, cluster 240, none used | plan 5.5, `make spare-table` |
| DRC, LVS, equivalence with the RTL | clean | clean at both levels, against the patched RTL | clean | sign-off drc, lvs, equiv, rtl |
| Lane cells (estimate 25,000) | ceiling 75,000 | 30,972 synthesized from the patched RTL, 37,124 placed | 30,667, 37,124 | sign-off size |
| Top cells of its own (estimate 16,000) | ceiling 48,000 | 8,628 synthesized from the patched RTL, 13,586 placed | 8,683, 13,586 | sign-off size |
| Coverage, lines and branches | >= 90% | lane 100 / 99.2, cluster 100 / 99.4 | lane 100 / 99.2, cluster 100 / 99.4 | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 93.3 / 95, cluster 90 / 100 | lane 93.3 / 95, cluster 90 / 100 | sign-off mutants |
| Scan shift through every chain, routed netlists | every chain | lane 4 chains, cluster 36; one unscanned functional flop a lane (the flag) | lane 4 chains, cluster 36; no unscanned functional flop | check-scan |
| Four-state reset, no control output unknown | RTL and routed netlists | passed | passed | check-xprop, check-xprop-netlist |

Power at SS on the workload run is 508.6 mW for the whole cluster in revision 2
(508.6 mW in revision 1), of which each lane takes 63.0 mW. It is an estimate,
since the SRAM models give no power of their own. It includes the spare cells' leakage
and the spare flops' clock power.

## What was run and what was not

- The release run R21 in a fresh clone of bead299 built and judged both revisions in
  full: four sign-off configurations, both revisions' hand-off views, the revision 2
  netlist bench and every project check on each revision. Its revision 1 and revision 2
  DEFs are byte-identical to those of the main build folder (8 threads), where revision
  2 was first mapped and judged (R19). An earlier release run of f868b8f (R20) was
  ended by a stop during its last sign-off.
- The mapping's self-test (`make rev2-map-selftest`) ran on the main build folder (R19):
  the mapping stopped on a missing cell type, on logic that differs from the patched
  netlist, and on an inverter on a chain net. It is not part of `make signoff`.
- The check self-test (`make check-selftest NUM_CORES=8`) ran in full on the main build
  folder at commit bead299 and passed: every check failed on its corrupted input for the
  reason that the corruption causes, the scan check on four (chains that do not shift, a
  spare buffer and a spare NAND2 inserted into a chain, and a released spare flop that no
  row of `tests/scan/unscanned.txt` takes). It runs on revision 1's layouts only.
- Revision 2's bench runs on its patched copy in CI, in the four-state simulator only.
  Sign-off's bench and gate-level checks run it in Verilator on the patched RTL, its
  synthesized netlist and each level's revision 2 netlist, the lane's cases on the
  revision 2 lane netlist. The cluster's
  gate-level runs simulate the lanes as RTL, so the cluster's revision 2 cases meet the
  revision 2 lane netlist only in `make rev2-netlist-bench` (5 cases, four-state, no
  timing).
- The views step reads back the LEF, Liberty (the `func` views), SPEF, SDC (SS), DEF,
  database and GDS of each level, and holds each GDS to its LEF and DEF outline. The
  cluster's `shift` views are read by the port-class check only.

## Known weaknesses and open items

- The port-class check passes with little to spare: its largest rows are 4.7 ps (the
  top's own timing at FF) and 4.5 ps (the view) in revision 1, and 4.8 ps and 4.7 ps in
  revision 2, against 5 ps. The top's registers are
  set about 2 ps after the lanes' at SS so that they lie 3.6 ps before them at FF, since
  the two kinds of tree scale differently from SS to FF (plan, section 6). That offset is
  a constant derived from two builds (R14, R17), and a layout that moves the balance by a
  picosecond can fail the check.
- The view's stated mean clock arrival takes the lanes' registers from the lane's own
  extraction, which places them about 2.7 ps early against flat timing (R17).
- The project's flat timing check runs in the layout tool's timer, which takes a
  reference register's early arrival for an output's setup and the late one for its
  hold. It reads output slacks more pessimistically than OpenROAD's timer, which
  sign-off uses (R14). Flat timing also moves by about 4 ps at the lanes' clock arrivals
  with the order in which the SPEFs are read.
- The flow's own stage reports pick the reference register again in each session and
  read the ring inputs' hold 5 to 14 ps below sign-off (R15).
- Mutants that survive the benches: lane 10 (`header_error` inverted; the inverted
  register toggles and reads right at every use, so it is an equivalent mutant by
  argument and simulation, not by a finished proof), lane 16 and cluster 19 (logic that no
  run can observe, kept on design grounds, DR-23 and DR-24), lane 94 and cluster 0 (a
  record count bit and a halving count bit that need 2^17 records and 2^20 halvings, which
  no bench run reaches, and the bench may not reach into the design), and cluster 15 (an
  inverted regfile write clock, which the buffer never reads in the same cycle; the macro
  test `make check-macros` catches it).
- The equivalence proof of the lane treats an X in the reference as any value, which
  covers the out-of-range array reads in `lane_state.sv` and `lane_record.sv`.
- The functional-ECO path finds changed cones by random simulation, so a change that
  random values never reach is missed (sign-off's `equiv` then fails), and it stops on a
  change of registers, clock gates, macros or ports. New cells get no timing repair.
- The metal-only mapping finds the signals that a recipe reuses, and checks its result,
  by random simulation at the registers and ports. A wrong mapping that random values
  never reach would pass it and fail sign-off's `equiv` instead. The recipes name their
  groups and reuse nets of this layout, so a rebuilt layout with other net names needs no
  change to the recipe, but one whose spares or signals moved beyond 40 um stops it.
- Revision 2's flag flop is outside the scan chains, so the chains' stuck-at tests do not
  reach its cone, and after a scan test it holds an arbitrary value until a core reset.
- Each layout stage's content stamp includes `NUM_CORES`, so a make call with another
  thread count than the build's rebuilds every stage. The results were the same with 4,
  6 and 8 threads, but the rebuild rewrites files that a running sign-off may read.
- The revision 2 benches leave four points of the Interface Specification open that
  their author found ambiguous: credits while a lane is stalled (4.4), a fetch across a
  core reset (2.2, 5.2), the first cycle after a reset (5.5), and when a lane takes a
  frame after a ring reset. The cases accept either reading there.
- The views' SDC keeps a reference register (`-reference_pin`) for the port budgets; an
  integrator who times the Liberty view adds the stated mean arrival in its place
  (integration notes, section 9).
- A sign-off record run of the top ignores a lane report older than the lane's layout and
  then leaves the lanes out of the power (4.9 mW instead of about 509 mW). Runs that
  build the lane first, as `make signoff` does, are not affected.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level (`signoff help`);
- the team's synthesis, place-and-route, simulation and equivalence tools, whose command
  lines, versions and steps are in [`tools/README.rst`](tools/README.rst);
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures),
  Verilator 5, KLayout and its Python module;
- Python 3.11 with pytest (the reference model's tests).

## Test command

```
make ci
```

It runs the reference model's tests, the sign-off checks of the testbenches (lock, design,
bench, coverage, mutants) at both levels, the lane through placement with its floorplan and
scan check and its equivalence proof, the early sign-off of both levels, the macro,
latency and four-state reset checks, and revision 2's bench on its patched copy in the
four-state simulator. CI (`.ci/run`) passed from an empty environment in a fresh clone
of commit bead299 in 20 minutes, beside the release run R21 on the machine, and of
bcf95e6 in 18 minutes. The later commits change only run records, documents and the
scripts that write the run records' excerpts, none of which `make ci` uses.

`make signoff` builds both levels from the committed files to GDS, writes the lane's
hand-off views, runs the full sign-off of the lane and then of the cluster, writes the
cluster's hand-off views from its sign-off extraction, and runs the project's own checks.
It then maps revision 2 onto the spare cells of both final layouts, runs the full
sign-off of both revision 2 configurations, runs revision 2's cases on its netlists,
and writes the hand-off views and runs the checks of revision 2 in `build/rev2`. It took
216 minutes on 4 threads in R21, of which the four DRC runs took 140.
`SIGNOFF_FLAGS=--release` adds the release bars.

## Build

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-cluster` | netlists in `build/<level>/synth/` |
| `make lane-floorplan`, `make lane-place` | lane databases in `build/digest_lane/<stage>/` |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final` | routed lane, GDS and picture in `build/digest_lane/final/` |
| `make lane-eco` | timing ECO on the routed lane, then a new final stage |
| `make lane-views` | lane LEF, one Liberty view per corner and the mean register arrival, for the top |
| `make lane-equiv` | equivalence of the placed lane with its RTL |
| `make cluster-floorplan`, `cluster-place`, `cluster-cts`, `cluster-grt`, `cluster-route` | cluster databases in `build/digest_cluster/<stage>/` |
| `make cluster-eco` | routed ECO of the cluster (branch trim and hold repair on the extracted wires); the final stage takes it |
| `make cluster-final` | cluster GDS merged with the lanes, in `build/digest_cluster/final/` |
| `make cluster-bumps` | the bump list of the cluster's sign-off configuration |
| `make handoff-lane`, `make handoff-cluster` (`make views` for both) | hand-off views in `build/<level>/views/`, each read back; the cluster's need its sign-off extraction |
| `make eco`, `make eco-signoff` | functional ECO of the lane from the patches in `eco/` (see `eco/README.rst`), judged by `signoff/digest_lane_functional.toml` |
| `make checks` | the project's own checks, reports in `build/checks/` |
| `make check-selftest` | each own check fed a corrupted input, each expected to fail |
| `make insertion-table` | `doc/insertion_delay.rst` from the clock-tree check |
| `make spare-table` | `doc/spare_cells.rst` from the final DEFs |
| `make check-port-classes` | worst slack of each class of cluster port at SS, TT and FF, top with lane views, flat, and the cluster view; fails over 5 ps |
| `make rev2-tree`, `rev2-model`, `rev2-synth`, `rev2-bench` | revision 2's patched copy, model tests, synthesis and bench |
| `make rev2-lane`, `rev2-lane-views`, `rev2-cluster` (`rev2-layouts` for all) | revision 2 mapped onto the spare cells of each final layout, routed, with its views, in `build/rev2/<level>/` |
| `make rev2-paths`, `rev2-map-selftest` | slack at the changed cone ends before and after; spoiled recipes on which the mapping must stop |
| `make rev2-signoff`, `rev2-netlist-bench`, `rev2-handoff`, `rev2-checks` (`rev2-judge` for all) | revision 2's sign-off, its cases on its netlists, its hand-off views and the project's checks on `build/rev2` |
| `make views-selftest` | the lane's views read back with one file spoiled at a time, each expected to fail |
| `make signoff` | every level of both revisions to GDS, views, full sign-off of all four configurations, own checks on both revisions |

`build/` may be a link to a cache folder. Each stage reruns when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, macro wrappers; `rtl/sim/` the macros' simulation models |
| `tb/` | cluster and lane testbenches |
| `model/` | Python reference model and its tests |
| `tests/cases/` | vectors written by `tests/cases/gen_vectors.py` |
| `tests/` | harnesses of the project's own checks (latency, four-state, scan, macros) |
| `sdc/` | constraints of each level, both modes |
| `flow/` | flow settings, floorplan, grid and hook scripts by level |
| `scripts/` | testbench runner, floorplan check, the project's own checks |
| `signoff/` | sign-off configurations of both levels and both revisions, locked limits, pending items |
| `eco/` | functional-ECO method and its scripts; revision 2's patches and spare-cell recipes (`eco/revision2/`), its mapping and routing scripts |
| `tools/` | the team tools' make include, synthesis script and notes |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, design review record, integration notes |
