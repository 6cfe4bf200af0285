==============================================================
r27  High-fanout nets and the wire resistance before routing
==============================================================

The top's only slew misses at sign-off (run r22) were the 107 loads of
u_satd/u_source/net5200, which a placement buffer (BUFx10) drives within
16.7 x 5.9 um: 127 ps at placement, 252 ps at global routing and 365 ps
routed, against 320 ps. Two questions were taken up: why no repair
before routing saw it, and whether the wire RC of the estimates needs
calibrating. The top was placed again from the floorplan's power-grid
database with commit 5232a12 and e212f21, and taken through the clock
tree (commit 7a6669e) and global routing at four threads. It was not
routed: detailed routing of the top needs about 45 GB.

1 Wire RC against extraction
============================

The routed database of run r23 was extracted with the flow's own
extraction (the same SPEF as sign-off's, net for net), and its global
routing was rebuilt from that run's global-routing database. For the
114,167 signal nets (clock nets left out) the extracted resistance and
capacitance of each net were fitted to its routed length on each layer
and its via count. The table below gives the kit's values, which the
flow uses at global routing, against the fit.

=======  ========  ==========  ==========  ======  ==========  ==========  ======
Layer    Routed    R, kit      R, fit      Factor  C, kit      C, fit      Factor
         (mm)      (ohm/um)    (ohm/um)            (fF/um)     (fF/um)
=======  ========  ==========  ==========  ======  ==========  ==========  ======
M2       177.1     46.2        29.9        0.65    0.185       0.170       0.92
M3       320.8     36.3        31.3        0.86    0.154       0.160       1.04
M4       139.5     20.3        17.9        0.88    0.189       0.178       0.94
M5       59.3      19.3        18.5        0.96    0.172       0.172       1.00
M6       42.2      11.9        11.4        0.96    0.176       0.163       0.93
M7       2.1       12.5        11.5        0.92    0.147       0.160       1.08
Via      1,147,474 11.8-17.2   17.6        --      --          0.004       --
=======  ========  ==========  ==========  ======  ==========  ==========  ======

The resistance fit is exact (correlation 1.0000), the capacitance fit
close (0.990). Per micron, the kit's values are at or above extraction
on every layer but M3 and M7 for capacitance. Global routing counted
927 mm of wire and 633,583 vias where the router laid 741 mm and
1,147,474, so its estimate of a net carries 16% more capacitance and 19%
more resistance than extraction in sum. The slews that matter agree:
over the 3,774 nets of eight or more loads, the routed slew at the worst
load divided by the global-routing estimate was 1.00 at the mean (90th
percentile 1.13, worst 1.54) for nets driven by a BUFx5 or stronger, and
0.99 (1.06, 1.33) for weaker drivers. The layer values were therefore
left as they are. Scaling them by the factors above would make the
estimate about 15% optimistic. The tail lies on compact nets of 20 to
60 loads on a strong buffer, whose slew is set by the wire: the router
gives each pin a via stack that global routing does not see.

Placement estimates each net on its Steiner tree at 32.3 ohm/um and
0.173 fF/um, with 13.2 ohm for each pin. Routed length was within 7% of
the Steiner length and the capacitance within 4% (0.176 fF/um over all
nets), but the resistance was 39 ohm per Steiner um over all nets and
53 ohm on nets of eight or more loads, because each pin adds about 3.5
vias (49 to 64% of a net's resistance). The routed slews of those nets
were compared with placement estimates at four resistances:

=============  ===========  ===========  ===========  ===========
Loads          32.3 ohm/um  45 ohm/um    55 ohm/um    65 ohm/um
=============  ===========  ===========  ===========  ===========
8 to 15        1.02 (1.10)  1.01 (1.06)  1.00 (1.05)  0.99 (1.04)
16 to 31       1.11 (1.28)  1.06 (1.18)  1.02 (1.12)  0.99 (1.08)
32 to 63       1.19 (1.50)  1.12 (1.36)  1.07 (1.26)  1.03 (1.19)
64 and more    1.11 (1.24)  1.09 (1.19)  1.07 (1.16)  1.05 (1.13)
=============  ===========  ===========  ===========  ===========

Each entry is the median of routed over estimated slew, with the 90th
percentile in parentheses. At 55 ohm/um the median of such nets over
100 um of Steiner length is 0.97 (0.88 at 65 ohm/um), so 55 ohm/um is what the
top's placement now uses (settings.tcl, top only). Long nets of one load
route on the upper layers at 19 to 27 ohm/um, so their delay and slew
are now overestimated at placement and in the clock-tree stage's repair.
On run r22's placed database the new value reads setup -86.4 ps and 77
slew misses up to 498 ps (the clamp enable chain), where the kit's value
read +3.2 ps and none. A placement that is made with the new value
adapts to it (section 3).

2 High-fanout nets
==================

repair_design leaves a net such as net5200 alone because no estimate
before routing puts its slew near the limit (148 ps at its worst load at
placement, 179 ps at 55 ohm/um, 259 ps at global routing of run r22's
clock-tree database), and no fanout limit is set. Run r23's routed nets
show what load counts are safe: on a BUFx4 or stronger driver, the worst routed
slew was 238 ps for 16 to 23 loads, 251 ps for 32 to 39, 269 ps for 40 to
47 and 247 ps for 56 to 63, and 365 ps for the 107 loads of run r22.

Placement now splits every data net of more than 64 loads, after the tie
repair: the loads are halved along the longer side of their box until a
cluster holds at most 32, each cluster gets a BUFx4_ASAP7_75t_R at its
centre (insert_buffer), and repair_design runs again to size the new
buffers. A first try before the tie repair also split the 192-load tie
net in kiln_srcmem, so the split now follows it. A limit of 48 with
clusters of 48, tried on run r22's placed database, split 226 nets with
460 buffers. Setup fell to -93.0 ps, on the clamp enable chain of
pwr_mip_iso_n, which it had split three times, and repair left -19.3 ps,
so 64 was kept.

::

   place: 23 nets split behind 87 buffers
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 91 instances: 1 up, 0 up match, 0 down, 90 VT
   Design area 31535 um^2 55% utilization.
   worst slack max 13.75

3 Results
=========

The figures come from a session on each database at SS and FF with the
constraints' limits. The worst slew is taken over every pin, with the
limit lifted.

The placement of run r22 (the main build's database, commit ddc1614) is
set against that of this run below. Figures in two columns are with the
kit's 32.3 ohm/um and with 55 ohm/um.

=================================  ========================  ========================
Placement                          Run r22                   Run r27
=================================  ========================  ========================
Cells (no taps), of them buffers   101,946, 5,720            102,767, 6,541 (87 split)
Design area, utilization           31,463 um2, 54%           31,535 um2, 55%
Setup at SS                        +3.2 ps, -86.4 ps         +49.9 ps, +13.8 ps
Slew misses                        0, 77                     0, 2
Worst slew                         298 ps, 498 ps            304 ps, 320 ps
Widest data net                    107 loads (net5200)       64 loads
=================================  ========================  ========================

The clock-tree stage then gave the figures below (its own, at 55 ohm/um
in run r27), and global routing of each clock-tree database before any
repair (the kit's layer values) the ones after them.

=================================  ========================  ========================
Clock tree, global routing         Run r22                   Run r27
=================================  ========================  ========================
Clock-tree stage: setup, hold      +1.3 ps, -233.7 ps        -6.6 ps, -235.3 ps
Hold buffers at the clock tree     9,807                     9,760
Routed estimate: cells, buffers    115,276, 9,244            116,044, 10,059
Design area, utilization           33,282 um2, 58%           33,347 um2, 58%
Setup at SS, hold at FF            -30.2 ps, -233.6 ps       +5.9 ps, -233.7 ps
Slew misses, worst                 3, 408 ps                 2, 480 ps (wire9602/A)
net5200's worst load               259 ps                    split
=================================  ========================  ========================

Before routing, run r27 reads better setup and the same slew picture,
with the widest data net at 64 loads. The global-routing stage itself
(flow/scripts/grt.tcl, 20 min at four threads) repaired 8 slew misses
and 1 capacitance miss with 12 buffers in 7 nets, found no setup miss,
and put in 1,197 and then 3 hold buffers. Its end is compared below with
run r22's, whose figures are those of its record (the database is gone).

=================================  ========================  ========================
End of global routing              Run r22                   Run r27
=================================  ========================  ========================
Setup at SS, hold at FF            -5.06 ps, +9.71 ps        +5.92 ps, +10.00 ps
Slew misses                        0                         0
Design area, utilization           58%                       33,486 um2, 58%
=================================  ========================  ========================

4 Not done
==========

Nothing was routed, so the routed slew of the split nets, and whether
the fix removes the electrical miss at sign-off, are not known. A net of
49 to 64 loads stays whole whatever its driver: u_nbrmem/net8550 has 64
loads on a BUFx3, where run r23's BUFx2 nets of 64 loads routed at 320
to 440 ps, so the repair at global routing must catch such a net. The
clock-tree stage's setup repair stopped on ODB-0372 in the first try
(a pin swap on u_scan_clamp/bit_clamp[1].and_gate, whose input net is
dont-touch), so it now runs without pin swaps (commit 7a6669e). kiln_mip
keeps the kit's wire values and no fanout limit, since it passed sign-off
without a slew miss, and was not rebuilt. The clock wires' estimate is
unchanged. The layer values at global routing also apply to clock nets
there, and were not changed.
