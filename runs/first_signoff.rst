==========================================
First routed layouts (route-1 to route-3)
==========================================

1 Design
========

The routed macro is 220.05 x 176.04 um (38,738 um2) with a core of
36,387 um2. The flow runs from the placement through the clock tree, global
route with repair, detailed route, a repair stage on the routed design,
fill, and the GDS stream. Timing is repaired at SS and FF with both
corners loaded, and hold is judged at FF. Every slack that involves an
SRAM rests on its typical-only model and is an estimate.

2 Route-1
=========

Route-1 (RTL 358fdc7) was the first layout to reach the GDS. The whole
sign-off run failed on three checks:

- slack: hold in mode shift, from scan_en to the SE pins of the bank read
  registers, by up to 18.7 ps at TT (two of 31,083 endpoints).
- crossings: the reset crossing was listed for mode func only, so in mode
  shift rst_n to u_reset_sync.stage1 had no entry.
- record: no row for the run in runs/signoff.csv.

The first fault has one cause. Mode func holds scan_en at 0, and it has no
input delay there, so the hold repair with scan_en free repaired the scan
links but saw no path from scan_en itself. Mode shift gives scan_en an input
delay of 0 ps from the mean clock arrival, and the scan_en tree built at
placement is faster than the clock tree below the bank read gates.

    fail hold/shift/TT: -0.018694 ns (at least 0), scan_en to
        u_engine.banks[12].u_bank.rdata[27]$_DFF_P_/SE; 2 of 31083
        endpoints miss, by 0.03733 ns in all

3 Fixes
=======

Hold repair of the shift paths now frees scan_en and gives it the input
delay of mode shift (-min 0 from the mean arrival) at every stage that
repairs hold. The configuration lists the reset crossing of mode shift as
an entry of its own. Route-2 (RTL 431e921) took both fixes, and its whole
run was recorded with --record.

Route-2 left six markers of the router's own check (Metal Spacing on M4),
each between the two SRAMs of neighbouring pairs, which stood 0.020 um
apart. The SRAMs' obstructions cover them whole on M1 to M4, so M4 treats
them as wide metal, which needs 0.072 um. The sign-off routing check did not
count them. The pairs now stand at least 0.072 um apart (0.074 um after
snapping to sites), and the router ends at zero. Route-3 also took the
wider SRAM clock tap search of the record on SRAM clock taps.

4 Results
=========

The table compares the three layouts by the sign-off figures, with the
router's own counts.

================================  ============  ============  ============
Figure                            route-1       route-2       route-3
================================  ============  ============  ============
Setup slack, worst (ps)           +29.9         +29.8         +32.0
Hold slack, worst (ps)            -18.7         +7.5          +5.9
Router markers                    6             6             0
Global route edges over (1)       1             5             6
Standard-cell area (um2)          9,904         9,897         9,948
Cells                             65,535        65,526        66,236
Power at TT, workload (mW)        205.3         205.3         205.8
Verdict                           FAIL          FAIL (2)      PASS
================================  ============  ============  ============

(1) Gcell edges over the capacity that the 25% layer adjustment leaves, by
one track each; every one has free tracks, and detailed routing closed.

(2) Route-2 failed only on the pending rows for coverage and mutants, under
which nothing failed any longer; those rows have since been removed.

Hold in route-1 and route-2 is mostly scan links: the chains are stitched by
location before the tree, and 4,600 to 4,800 hold buffers sit on them.

5 Route-3
=========

Route-3 (RTL 431e921, flow of commit 6d2477b) passed the whole sign-off run
in both modes at SS, TT and FF:

    SIGNOFF PASS smp: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

The narrowest margins of route-3 are listed below, as sign-off reported
them.

==========================  ==============  =================================================================
Item                        Figure          Where
==========================  ==============  =================================================================
setup/func/SS               +31.96 ps       lanes[2] product[0].kept_a[5] to product[0].high4[24]
setup/func/TT               +127.5 ps       m_axis_tready to u_egress.u_out_gate.u_icg/ENA
hold/func/FF                +5.87 ps        u_egress.g_queue[4].entry[2] to banks[15].wdata_q[30]/SI
hold/func/SS                +20.1 ps        u_metrics.s2_q1[19] to s2_q0[23]/SI
output_hold/func/FF         +52.3 ps        u_egress.out_beat[0] to m_axis_tdata[0]
port_skew/func/SS           26.2 ps         of 33.3 ps, u_ingress.beat_data[26]
IR drop, VDD and VSS        1.79 %, 1.72 %  of 2 %, at banks[3]
Clock slew at TT            34.5 ps         of 60 ps
==========================  ==============  =================================================================

The worst setup path stays in the lanes' multipliers: 17 levels of logic on
wires of under 8 fF, launched from the gated branch of u_stage3_gate and
caught on that of u_stage4_gate, whose subtree is one level shallower, so
that the capture clock comes 36 ps before the launch clock. The worst hold
ends are scan links. The port skew and the
IR drop are the margins that a change of the tree or the grid is most
likely to use up. The slacks at the SRAMs and the SRAM power are estimates
from the typical-only model.

The picture smp_route.png shows the later rebuild rel-2, which differs from
route-3 only in the spacing of the stream pins.
