# ladyfish-gldpc

ladyfish-gldpc is a soft-decision generalized LDPC decoder engine. It decodes a
16,384-bit codeword whose bits each sit in two extended Hamming (128,120)
components, with up to four iterations of Chase decoding on eight identical
tiles fed from 17 SRAMs through a spine of rotators. Soft values arrive at 32
per cycle on valid/ready, hard decisions leave at 32 bits per cycle, and an
AHB-Lite register block sets the iteration count and the default extrinsic
magnitude. It is built on ASAP7 at 1.0625 GHz (941 ps) as two hardened
levels, gldpc_tile (eight instances) and gldpc_top.

![Routed top after its routing ECOs: eight tiles in two mirrored rows around the spine, SRAM columns at both ends](runs/gldpc_top_stream_reset_final.png)

**Status: not signed off.** Figures below come from databases built by
commit af1f2f6 (the first routing ECO's from the same flow before its
second ECO stage), unless a row names another. Commit ee753ba changed the top's RTL, so that decoding
goes on while hresetn is low and in_ready falls only at the edge that takes
beat 511, and commit b145f23 holds every clock gate's SE pin at 0 in both
shift SDCs, so that the scan links of gated registers are timed. Both levels
were built again from an empty build folder on these commits.

* Tile: SIGNOFF OPEN with 24 checks passed, among them setup and hold at
  every corner in both modes, signal slew, routing, DRC, LVS, IR drop,
  power, gate-level simulation and equivalence (record "Tile and top,
  rebuild for the stream and reset mends"). Open: 3 clock pins at
  60.756 ps against the 60 ps slew limit at TT, on one leaf, and the mutant
  score (a 'tool:' row).
* Top, after its first routing ECO: the whole sign-off run gives SIGNOFF
  FAIL with 24 checks passed, among them setup at every corner (+36.2 ps at
  SS), hold in func (+6.5 ps at FF), clock slew and port registers (43.5 ps
  from their mean at worst, limit 47.05), routing, DRC, LVS, equivalence,
  gate-level simulation and power (246.8 mW). It misses hold in shift at FF
  by 9.3 ps on one path (rst_n through the reset synchronizer's bypass),
  signal slew on 2 pins (worst 359.0 ps against 320), and the VDD drop by
  0.011 points (2.011% against 2%, on 7 nodes at one row's end); its
  levels check is open because the tile's is (record "Top, routing ECOs and
  sign-off of the stream and reset mends").
* Top, after a second routing ECO that mends the shift hold and slew
  misses, the build's default: sign-off's slack, clocks,
  electrical, equivalence, gate-level simulation, LVS, power and placement
  checks pass on it (setup +34.7 ps at SS, hold +7.9 ps at FF in both
  modes, no signal pin over 320 ps, port registers and clock slew within
  their limits), and its VDD drop is still 2.011%, open. Its whole run, with DRC, routing and the
  record of figures, is still to be made; [runs/signoff.csv](runs/signoff.csv)
  holds the first ECO's figures. The top's own checks pass there but the
  engine's cell count: scan shift through all 33 chains, and flat timing
  across the levels in all six sessions.

## Targets and results

Figures come from the runs named in the last column, whose records in
[runs/](runs/runs.rst) name the commit each ran on. The tile's sign-off
figures come from commit eb5212e, on a tile rebuilt from an empty build
folder; the top's routed figures from this commit's records, on the RTL of
commit ee753ba.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput at four iterations | one codeword per 672 cycles or fewer | 652 cycles | top bench, `+test=workload` |
| Tile cells | about 26,000 (TEST_PATTERNS 4 to 16) | 32,898 synthesized, 33,217 placed, 36,115 routed (TEST_PATTERNS = 16) | Tile, second pass to global route; Tile, leaf drivers sized up in the first round |
| Top's own cells | about 17,000 | 32,840 synthesized, 44,288 placed, 52,028 after global route, 52,245 after the first routing ECO, 52,262 after the second | Tile and top, rebuild for the stream and reset mends; Top, routing ECOs and sign-off of the stream and reset mends |
| Engine cells | about 225,000 | 341,208 after the top's second routing ECO (+51.6%), open: top 52,288 + 8 x tile 36,115 | check_targets on the final levels (Top, routing ECOs and sign-off of the stream and reset mends) |
| Setup at SS, 941 ps, 5% OCV, 28 ps | WNS no worse than -47 ps at placement | tile +86.3 ps, top +90.5 ps (rebuilt top +13.9 ps) | Tile, second pass to global route; Top, SRAM stacks centered on the spine; Top, rebuild to global route on provisional tile views |
| Setup after routing, sign-off at SS | met | tile +2.9 ps (TT +105.2, FF +160.9); top +36.2 ps (TT +135.0, FF +182.3) after its first routing ECO, +34.7 ps (TT +134.9, FF +182.2) after the second | Tile, leaf drivers sized up in the first round; Top, routing ECOs and sign-off of the stream and reset mends |
| Hold, sign-off at FF, 8 ps | met | tile +5.9 ps at FF, +9.2 TT, +13.1 SS; top in func +6.5 ps at FF, +6.7 TT, +7.8 SS, in shift -9.3 ps at FF on one path after its first routing ECO; +7.9 ps at FF, +8.8 TT, +8.3 SS in both modes after the second | Tile, leaf drivers sized up in the first round; Top, routing ECOs and sign-off of the stream and reset mends |
| Flat timing across the levels, both netlists and each copy's SPEF | met, and close to the top's own timing | after the top's first routing ECO: func met (setup +33.5 ps SS, hold +3.4 ps FF), shift hold -8.6 ps FF and -0.9 ps TT on the top's own shift path; flat minus views 0.0 ps on every worst slack but -2.7 ps (func setup SS) and -3.1 ps (func hold FF); after the second (build/flat_timing/9_final): PASS in all six sessions, func setup +33.5 ps SS, hold +3.4 ps FF, shift hold +3.4 ps FF; paths into the tiles 18.0 to 47.5 ps worse flat in setup and 6.4 to 13.2 ps in hold, met | Top, routing ECOs and sign-off of the stream and reset mends |
| Port registers from their mean clock arrival | within 47.1 ps | tile 30.2 ps; top 35.9 ps SS, 38.9 TT, 43.5 FF (sign-off, after the first routing ECO) | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| Clock pin slew at TT | at most 60 ps | tile 60.756 ps on 3 of 4,642 pins, open and pending; top 40.7 ps at worst, none over (8,755 pins) | Tile, leaf drivers sized up in the first round; Top, routing ECOs and sign-off of the stream and reset mends |
| Signal slew | at most 320 ps | tile none over at any corner; top 2 pins over at SS after the first routing ECO (worst 359.0 ps, a scan_en branch to a clock gate), none over at any corner after the second | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| SLVT share | at most 25% a level | tile 1.4% (503 of 35,908); top 2.1% (1,122 of 52,245 after the first routing ECO) | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| Tile outline | 2.5:1, 62% | 136.944 x 54.810 um, 2.499:1, 63.0% placed | tile floorplan check |
| Tile pins | one long edge, M1 to M6 | south edge, M5; routing M2 to M6 | tile floorplan check |
| Bit-slice registers outside their columns | 0 | 0 of 2,688 | tile floorplan check |
| Top floorplan | mirrored rows, SRAMs at the ends, channels at most 10 um, input west, output east, AHB north | 849.474 x 220.320 um, 9.936 um channels, SRAM stacks centered on the spine, all 277 items pass | Top, SRAM stacks centered on the spine |
| Global route | no overflow | tile 0 edges; top 0 edges on the first pass and on provisional views; rebuilt top 71 edges at the tile rows' corners on the shape-drawn tile abstract, 0 on the fixed one, 0 on the tree with cut leaves (36 on the tree before), 0 on the trees with repeaters | Tile, second pass to global route; Top, trunk nodes kept off the SRAM columns; Top, rebuild to global route on provisional tile views; Top, tree leaves cut to the cluster diameter; Top, far branches of the tree builder |
| Detailed route, DRC | clean | tile 0 router markers, DRC clean; top 0 router markers after each routing ECO, DRC, routing and LVS checks pass after the first | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| LVS | clean | tile clean, top clean (connectivity traced from the GDS; the kit has no LVS deck), after the top's first routing ECO | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| Static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.36% at 13.9 mW; top VDD 2.011%, open (7 of 2,955,829 nodes over 2%, on one row's end at the west SRAM column), VSS 1.86%, at 246.8 mW, after the first routing ECO, and 2.011% again after the second | Tile, routing ECO with a second round on the extracted routes; Top, routing ECOs and sign-off of the stream and reset mends |
| Scan | full scan, 4 chains a tile, 33 at the top | tile 4 chains of 1,160 and 1,161, shift simulation passes on the final netlist; top 33 chains of 45 to 1,433 flops, shift simulation passes on the final netlists after the first routing ECO and after the second | Tile and top, rebuild for the stream and reset mends; Top, routing ECOs and sign-off of the stream and reset mends |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 and 15/20; tile 24/30 (open, pending) and 15/20 | the top's sign-off run after its first routing ECO; the tile's sign-off run on commit eb5212e and its mutants run again (build/signoff/tile_mutants_s14) |
| Coverage | 90% lines and branches | top 100% and 99.5%, tile 100% and 100% | the same sign-off runs |

## What is closed and what is open

Closed: the specification, interface and bit-exact model with its vectors,
the RTL of both levels at full size, the self-checking testbench (eleven runs at
the top, five at the tile), the gated-clock check around it, coverage, the
constraints of both modes with the proof behind the shift-mode exception
(tests/formal), synthesis, scan insertion and stitching, floorplan, power
grid, placement, clock tree, global and detailed route of both levels, the
tile's routing ECO and sign-off record, and the top's routing ECO with one
whole sign-off run on it. The CI test command (`make ci`, 12 steps) passed
on a fresh clone of commit e5231e2 with HOME set to an empty folder
(`ci: 12 passed, 0 failed`, about 32 minutes, niced), and CI passed on the
landing of commit 97a528a (1,022 s), the first with the RTL of commit
ee753ba.

Open:

* the tile's last violation: 3 clock pins on one leaf at 60.756 ps at TT
  (limit 60), 28 to 33 um from their leaf driver, already a BUFx16f_SL. A
  far-register reach of 25 um in the routing ECO made it worse (9 pins up
  to 92.3 ps) and was taken back (record "Tile, far-register reach of
  25 um");
* the tile's mutants: 24 of 30 against 26, with four survivors argued
  equivalent and two caught only by the gated-clock checks, which the
  sign-off bench may not make (a pending row starting with 'tool:'; the
  same six in every run with signoff 1.6d, last build/signoff/tile_mutants_s14);
* the top's static IR drop on VDD, 2.011% against 2%, on the M1 rail of one
  row whose end meets the west SRAM column, where two clock repeaters of a
  macro crossing stand abutted and the rail is fed from one side only. A
  placement rule that keeps such repeaters off a row's last sites, or a
  feed at the column's edge, is the mend; neither is in the flow yet;
* the whole sign-off run on the top's second routing ECO, with DRC,
  routing and `--record`;
* `make signoff` end to end from a clean checkout, which takes the tile and
  then the top through their whole flows (about three and seven hours at
  eight threads);
* the engine's cell total (341,208 against about 225,000), which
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
| `make gldpc_top-gds` | the top to GDS through its two routing ECO stages (`7_route_eco`, then `7_route_eco2` for hold in shift and the last slow pins) |
| `make gldpc_top-power-sources` | writes `signoff/gldpc_top.power.toml`, the bumps' feed points for the top's power and IR checks, from the power grid stage |
| `signoff run signoff/gldpc_tile.toml` | sign-off of the tile; then the same for the top |

`build/` holds everything that is built and is never committed.

## Documents

The [specification](doc/specification.rst), the [interface](doc/interface.rst),
the [implementation plan](doc/plan.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst).
