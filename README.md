# ladyfish-gldpc

ladyfish-gldpc is a soft-decision generalized LDPC decoder engine. It decodes a
16,384-bit codeword whose bits each sit in two extended Hamming (128,120)
components, with up to four iterations of Chase decoding on eight identical
tiles fed from 17 SRAMs through a spine of rotators. Soft values arrive at 32
per cycle on valid/ready, hard decisions leave at 32 bits per cycle, and an
AHB-Lite register block sets the iteration count and the default extrinsic
magnitude. It is built on ASAP7 at 1.0625 GHz (941 ps) as two hardened
levels, gldpc_tile (eight instances) and gldpc_top.

![Placed top: eight tiles in two mirrored rows around the spine, SRAM columns at both ends](runs/gldpc_top_place.png)

**Status: not signed off.** Commit ee753ba changed the top's RTL, so that
decoding goes on while hresetn is low and in_ready falls only at the edge that
takes beat 511, and commit b145f23 holds every clock gate's SE pin at 0 in
both shift SDCs, so that the scan links of gated registers are timed. The
tile's RTL is unchanged. Both levels were built again from an empty build
folder on these commits (record "Tile and top, rebuild for the stream and
reset mends"). The tile came out as before and its sign-off gives SIGNOFF
OPEN with 24 checks passed, among them setup and hold at every corner in
both modes, signal slew, routing, DRC, LVS, IR drop, power, gate-level
simulation and equivalence (figures in [runs/signoff.csv](runs/signoff.csv)).
Open on the pending list: 3 clock pins at 60.756 ps against the 60 ps slew
limit at TT, on one leaf, and the mutant score. The top's function run on
the new RTL passes (eleven bench runs, coverage 100% of lines and 99.5% of
branches, mutants 28 of 30). The new top routes with zero router
violations (51 minutes at 14 threads). Before its routing ECO, sign-off's
slack, clocks and electrical checks read setup -43.1 ps at SS on 27
endpoints, hold -8.1 ps at FF, no clock pin over 60 ps, port registers up
to 56.6 ps from their mean (limit 47.05) and 67 signal pins over 320 ps at
SS (record "Tile and top, rebuild for the stream and reset mends"). Its
routing ECO was running at this commit. Other routed figures below that name the top come from
earlier trees and the earlier RTL (commit 1cb5e53: zero router violations,
and before its routing ECO setup -51.3 ps at SS, hold -13.8 ps at FF, no
clock pin over 60 ps and port registers up to 70.0 ps from their mean;
record "Top, clock gates by region").

## Targets and results

Figures come from the runs named in the last column, whose records in
[runs/](runs/runs.rst) name the commit each ran on. The tile's sign-off
figures come from commit eb5212e, on a tile rebuilt from an empty build
folder, and are those of commits 1aed8f9 and 59b1c97 to the last digit; the
first top's routed
figures from those of commit 687bc9d (commit a36d909 up to global route),
and the rebuilt top's routed figures from commit 42fd47b (its tree stage
mended afterwards in commit df27301).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput at four iterations | one codeword per 672 cycles or fewer | 652 cycles | top bench, `+test=workload` |
| Tile cells | about 26,000 (TEST_PATTERNS 4 to 16) | 32,898 synthesized, 33,217 placed, 36,115 routed (TEST_PATTERNS = 16) | Tile, second pass to global route; Tile, leaf drivers sized up in the first round |
| Top's own cells | about 17,000 | 32,842 synthesized, 42,715 placed, 49,585 after its tree, 51,390 after global route; rebuilt with the fanout bound: 44,146 placed, 48,597 after its tree | Top, first synthesis; Top, trunk nodes kept off the SRAM columns; Top, rebuild to global route on provisional tile views |
| Engine cells | about 225,000 | 308,451 placed (+37%), 337,259 routed (+49.9%), open | check_targets on the routed levels: top 49,995 + 8 x tile 35,908 (Top, detailed route of the rebuild and its sign-off run) |
| Setup at SS, 941 ps, 5% OCV, 28 ps | WNS no worse than -47 ps at placement | tile +86.3 ps, top +90.5 ps (rebuilt top +13.9 ps) | Tile, second pass to global route; Top, SRAM stacks centered on the spine; Top, rebuild to global route on provisional tile views |
| Setup after routing, sign-off at SS | met | tile +2.9 ps (TT +105.2, FF +160.9); rebuilt top -18.5 ps on 3 endpoints before its routing ECO, on a netlist found wrong (first top -44.3 ps) | Tile, leaf drivers sized up in the first round; Top, detailed route of the rebuild and its sign-off run |
| Hold, sign-off at FF, 8 ps | met | tile +5.9 ps at FF, +9.2 TT, +13.1 SS; rebuilt top -11.1 ps at FF on 8 endpoints before its routing ECO, the other corners met (first top -25.3 ps) | Tile, leaf drivers sized up in the first round; Top, detailed route of the rebuild and its sign-off run |
| Flat timing across the levels, both netlists and each copy's SPEF | met, and close to the top's own timing | func setup -44.3 ps SS, hold -8.6 SS, -8.9 TT, -25.3 FF; boundary paths 3 to 43 ps worse flat than on the views | Top, first sign-off runs on the routed top |
| Port registers from their mean clock arrival | within 47.1 ps | tile 30.2 ps; top 27.6 ps slow, 21.0 ps fast after its tree; rebuilt top 28.3 ps slow, 39.6 ps fast after its tree (the chains' last flops now count, as they drive the scan output ports) | Tile, routing ECO with a second round on the extracted routes; Top, clock trunk against the global route; Top, rebuild to global route on provisional tile views |
| Clock pin slew at TT | at most 60 ps | tile 60.756 ps on 3 of 4,642 pins, open and pending (63.4 ps on 4 before the leaf resize); rebuilt top 282 of 8,755 pins over, worst 241.5 ps, before its routing ECO, on the tree since cut to the cluster diameter | Tile, leaf drivers sized up in the first round; Top, detailed route of the rebuild and its sign-off run |
| Signal slew | at most 320 ps | tile none over at any corner (1 pin at 349.4 ps before the ECO's second round); rebuilt top 55 pins at SS, 4 at TT, 3 at FF before its routing ECO, worst 375.5 ps | Tile, routing ECO with a second round on the extracted routes; Top, detailed route of the rebuild and its sign-off run |
| SLVT share | at most 25% a level | tile 1.4% (503 of 35,908); top 0.4% after global route | Tile, routing ECO with a second round on the extracted routes; Top, trunk nodes kept off the SRAM columns |
| Tile outline | 2.5:1, 62% | 136.944 x 54.810 um, 2.499:1, 63.0% placed | tile floorplan check |
| Tile pins | one long edge, M1 to M6 | south edge, M5; routing M2 to M6 | tile floorplan check |
| Bit-slice registers outside their columns | 0 | 0 of 2,688 | tile floorplan check |
| Top floorplan | mirrored rows, SRAMs at the ends, channels at most 10 um, input west, output east, AHB north | 849.474 x 220.320 um, 9.936 um channels, SRAM stacks centered on the spine, all 277 items pass | Top, SRAM stacks centered on the spine |
| Global route | no overflow | tile 0 edges; top 0 edges on the first pass and on provisional views; rebuilt top 71 edges at the tile rows' corners on the shape-drawn tile abstract, 0 on the fixed one, 0 on the tree with cut leaves (36 on the tree before), 0 on the trees with repeaters | Tile, second pass to global route; Top, trunk nodes kept off the SRAM columns; Top, rebuild to global route on provisional tile views; Top, tree leaves cut to the cluster diameter; Top, far branches of the tree builder |
| Detailed route, DRC | clean | tile 0 router markers, DRC clean; top 0 router markers, also on the rebuild (3 h 10 min at eight threads) | Tile, routing ECO with a second round on the extracted routes; Top, detailed route to zero markers; Top, detailed route of the rebuild and its sign-off run |
| LVS | clean | tile clean (connectivity traced from the GDS; the kit has no LVS deck); rebuilt top clean (the first top's short into a tile is gone with the fixed abstract) | Tile, routing ECO with a second round on the extracted routes; Top, detailed route of the rebuild and its sign-off run |
| Static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.36% at 13.9 mW; top 1.94% VDD, 1.73% VSS from the bumps (sign-off's ir check passes) | Tile, routing ECO with a second round on the extracted routes; Top, first sign-off runs on the routed top |
| Scan | full scan, 4 chains a tile, 33 at the top | tile 4 chains of 1,160 and 1,161, shift simulation passes on the placed and the final netlist; top 33 chains of 45 to 1,433 flops, shift simulation passes on the final netlists of the first pass and on the rebuilt top's tree netlist with the routed tile's | Tile, routing ECO with a second round on the extracted routes; Top, first sign-off runs on the routed top; Top, rebuild to global route on provisional tile views |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 and 15/20; tile 24/30 (open, pending) and 15/20 | the sign-off command's function run on the RTL of commit ee753ba (top), the tile's sign-off run on commit eb5212e; Tile, mutants after the result-register change |
| Coverage | 90% lines and branches | top 100% and 99.5%, tile 100% and 100% | same |

## What is closed and what is open

Closed: the specification, interface and bit-exact model with its vectors,
the RTL of both levels at full size, the self-checking testbench (eleven runs at
the top, five at the tile), the gated-clock check around it, coverage, the
constraints of both modes with the proof behind the shift-mode exception
(tests/formal), synthesis, scan insertion and stitching, floorplan, power
grid and placement of both levels within the timing target, the tile's
clock tree, global route, detailed route and sign-off record, and the top's
designed clock tree and global route without overflow. The CI test command
(`make ci`, 12 steps) passed on a fresh clone of commit e5231e2 with HOME
set to an empty folder (`ci: 12 passed, 0 failed`, about 32 minutes,
niced), and CI passed on the landing of commit 1086702 (1,272 s). It has not
run on commits ee753ba to this one (RTL, bench, shift SDCs, the top's
synthesis settings, records); on them the sign-off command's function run
of the top and the early runs of both levels pass outside CI.

Open:

* the tile's last violation: 3 clock pins on one leaf at 60.756 ps at TT
  (limit 60), 28 to 33 um from their leaf driver, already a BUFx16f_SL. A
  far-register reach of 25 um in the routing ECO made it worse (9 pins up
  to 92.3 ps) and was taken back (record "Tile, far-register reach of
  25 um");
* the tile's mutants: 24 of 30 against 26, with four survivors argued
  equivalent and two caught only by the gated-clock checks, which the
  sign-off bench may not make (a pending row starting with 'tool:'; the
  same six again with signoff 1.6d in every run since, last in the tile's
  sign-off run on commit eb5212e);
* the top: routed on the RTL of commit ee753ba with zero router
  violations, after a global route that needed 16 of the router's extra
  rounds (the cap is now 25). Before its routing ECO it misses setup by
  43.1 ps at SS, hold by 8.1 ps at FF, the port-register spread by 9.6 ps
  and signal slew on 67 pins, worst the test enable of a clock gate copy at
  738.6 ps. Then: the routing ECO, one whole sign-off run, flat timing and
  the top's own checks (record "Tile and top, rebuild for the stream and
  reset mends");
* `make signoff` end to end from a clean checkout, which takes the tile and
  then the top through their whole flows (about three and seven hours at
  eight threads);
* the engine's cell total (308,451 placed against about 225,000), which
  follows from TEST_PATTERNS = 16 and the top's inverters and repair
  buffers.

RTL freeze is declared at commit 5527642 (the tile's result registers moved
off their clock gate, for port timing). Any later RTL change names the
report, review or failing test that calls for it. Commit ee753ba changes the
top's RTL for two faults seen at the ports: decoding stopped during a long
hclk reset, and beat 511 was never taken from a source that raised in_valid
in the cycles where in_ready was low.

## Running it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed by CI and by every check below.

| Command | What it does |
|---|---|
| `.ci/run` | CI: installs what it uses, then `make ci` |
| `make ci` | `scripts/run_ci.sh`: model test, tile unit test, reset-crossing check, the proof behind the shift-mode exception on the reset synchronizer (`tests/formal/run.sh`), sign-off function runs with mutants and coverage at both levels, the gated-clock check, the tile through placement with its floorplan and scan checks, the top's synthesis on views of the placed tile, and the early sign-off of both levels. Its last line is `ci: N passed, N failed`. |
| `make gldpc_tile-place` | the tile from RTL to placement (`NUM_CORES`, default 4) |
| `make gldpc_tile-gds`, `make gldpc_tile-views` | the tile to GDS through its routing ECO stage, and its LEF and Liberty views |
| `make gldpc_top-place`, `make gldpc_top-route` | the top to placement or detailed route, on the tile's views (`TILE_VIEWS` can name a copy, such as the one `make gldpc_top-tile-snapshot` takes) |
| `make gldpc_top-power-sources` | writes `signoff/gldpc_top.power.toml`, the bumps' feed points for the top's power and IR checks, from the power grid stage |
| `signoff run signoff/gldpc_tile.toml` | sign-off of the tile; then the same for the top |

`build/` holds everything that is built and is never committed.

## Documents

The [specification](doc/specification.rst), the [interface](doc/interface.rst),
the [implementation plan](doc/plan.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst).
