==================================================
r37  Hand-off views and their read-back
==================================================

``make handoff`` now writes the views of each level into
build/handoff/LEVEL/, and ``make handoff-check`` reads each back with the
tool that consumes it (integration notes, sections 12 and 13). The final
databases of run r33 were not finished within this run, so the hand-off
and its read-back ran, at commit 4976a30 with SESSIONS=3, on two
stand-ins with parasitics estimated from placement and written as SPEF
by OpenROAD:

* kiln_mip's clock-tree database, rebuilt from run r33's synthesis
  netlist with the same scripts; its early views equal run r33's byte
  for byte;
* the top's global-routing database of run r33, read from the main
  build, with the kiln_mip views above.

The top's hand-off and read-back took about 20 minutes at three
sessions (six view sessions of 2 to 3 minutes, three constraint
sessions of 4 to 5 minutes, six OpenSTA sessions of 2 to 3 minutes),
with no process over 3.2 GB.

1 Read-back
===========

The OpenSTA sessions gave the worst slacks of the OpenROAD session that
wrote each mode's constraints, to 0.1 ps (setup at SS, hold at FF):

==========  ============  ==================  ==================  =====================
Level       Mode          SS setup, hold      FF setup, hold      OpenROAD setup, hold
==========  ============  ==================  ==================  =====================
kiln_mip    func          +15.1, +29.8        +173.9, +10.0       +15.12, +10.00
kiln_mip    shift         +9053.5, +34.0      +9166.4, +5.6       +9053.49, +5.59
kiln_rmd    func          -60.4, +4.0         +128.7, +3.0        -60.38, +3.02
kiln_rmd    func_mip_off  -60.4, +4.0         +128.7, +3.0        -60.38, +3.02
kiln_rmd    shift         +107.3, +10.6       +588.0, +10.0       +107.33, +10.02
==========  ============  ==================  ==================  =====================

A first version loaded SS and FF in one OpenSTA session and read +124.7
ps of setup at SS and -9.1 ps of hold at FF on kiln_mip, against the
+15.12 and +10.00 of OpenROAD, so each corner has its own session, as
the flat timing check already does.

The top's six sessions fail, each on the same 23 drivers::

   no parasitics: u_satd\/u_source\/fanout_split11575/Y
   handoff_timing level=kiln_rmd mode=func corner=SS setup_ps=-60.4 hold_ps=4.0
     unannotated_drivers=23 power_netlist_instances=126586 taps_decaps=6607 result=FAIL

These are the buffers that placement puts on data nets of more than 64
loads (flow/scripts/place.tcl, -buffer_name and -net_name both
fanout_split). Each buffer and the net it drives share one name, so
OpenSTA reads the net's internal nodes in the SPEF as pins of the
instance and drops the net (STA-1652, ``pin
u_satd/u_source/fanout_split11563:0 not found``). OpenROAD's extraction
writes its nodes the same way, so the top's final SPEF is expected to
fail the same way, and the project's flat timing check, which also
stops on a loaded driver without parasitics, with it. Naming those nets
apart in the placement stage would cure it, and would rebuild the top
from its placement; it is left for the lead.

The harness placed each abstract 20 um inside a die of its own, routed
one net to every pin globally without overflow (903 nets for kiln_mip,
341 for the top) and timed it with the Liberty views at SS and FF. The
LEF and each Liberty view held the same 903 and 341 signal pins.
scan_en has no arc in the functional views, nor do the seven reserved
candidate bits, which synthesis ties low. KLayout found one top cell in
each GDS, the weight macro referenced three times in kiln_mip's and the
six SRAM macros and kiln_mip's three weight macros in the top's, each
an empty cell under the kit's name.

2 Probes
========

Each damaged input below was placed in a copy of kiln_mip's hand-off
folder, and the check failed on it as shown.

===============================================  ==========================================================
Input                                            The check's own lines
===============================================  ==========================================================
SPEF cut in the middle of a net                  ``Error: 1670 build/handoff/kiln_mip/kiln_mip_SS.spef
                                                 line 174002, syntax error``
SPEF cut before a net, half of it left           ``unannotated_drivers=7457 result=FAIL``
LEF with the macro renamed                       ``Error: handoff_harness.tcl, 34
                                                 build/handoff/kiln_mip/kiln_mip.lef has no macro
                                                 kiln_mip``
LEF without the pin up_data[5]                   ``pins in the SS Liberty only: {up_data[5]}``,
                                                 ``LEF and SS Liberty of kiln_mip disagree on 1 pins``
GDS without the weight macro's cell              ``handoff_gds: no cell fakeram7_64x256``,
                                                 ``result=FAIL``
GDS cut at 100 kB                                ``RuntimeError: Unexpected end-of-file``, exit 1
Power netlist without one flip-flop              ``power_netlist_instances=15933 taps_decaps=1068
                                                 result=FAIL``
===============================================  ==========================================================

3 Not checked
=============

* Nothing was read back from run r33's final databases, and no figure
  was compared with sign-off's. The views of the final databases and
  their read-back wait for those databases.
* Neither UPF file is read back: OpenROAD's read_upf stops at
  upf_version and has no supply commands. The top's UPF is parsed by the
  clamp check (scripts/check_clamps.sh); kiln_mip's new one by nothing.
* The three SPEF files of a level are one extraction under three names,
  because the kit has one set of RC rules.
* The clock arrivals that the view sessions now print, and that the
  integration notes quote, rest on estimated clock wires.
