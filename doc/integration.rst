=====================================
rohc_gse: integration notes
=====================================

1. Placement in the modem
=========================

The block is placed between the traffic shaper, which abuts its west edge, and
the mode adaptation, which lies across the die to the east. The modem has one
such block, for its single wideband forward carrier.

2. Pins
=======

The pins are grouped by edge as listed below. Exact positions are set by the
floorplan script and are frozen for the final revision.

=========  ==========================================================
Edge       Pins
=========  ==========================================================
west       ``s_axis_*`` at the height of the compressor's loop band
east       ``dfl_*`` above ``m_axis_*``, beside the fragment bank
north      ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``scan_*``
south      ``core_clk`` and ``core_rst_n`` at the centre
=========  ==========================================================

Signals use Metal1 to Metal5. The supply pins are the TopMetal1 stripes of the
block's grid. TopMetal2 is left to the chip.

3. Resets
=========

The shaper's stream logic and the mode adaptation's egress and request logic
must share ``core_rst_n`` with the block. A packet or data field in progress is
then abandoned on both sides of a port, and the next field starts with a new
request. Each reset must be held for at least 200 ns with both clocks running,
and the two may be released in either order. ``apb_rst_n`` alone leaves the
datapath running and loses only the APB access in flight.

4. Firmware start-up
====================

After ``core_rst_n`` is released, firmware writes the three static words of
every flow that the shaper can send, sets the TS strides if they differ from
the reset values, and then sets ``CTRL.ENABLE``. Until then the ingress is held
off. A core reset returns every register to its reset value, ``CTRL.ENABLE``
included, but leaves the static SRAMs as they were. After a core reset
firmware therefore sets the strides and ``CTRL`` again, and need not rewrite
the static words.
While ``core_rst_n`` or its synchronized copy in the APB domain is asserted,
every access is refused with ``apb_pslverr`` and has no effect, so firmware
repeats a refused access.

5. Timing at the ports
======================

The port budgets below are counted from the mean clock arrival at the block's
registers.

===============  ============  ==========================================
Ports            Budget        Outside the block
===============  ============  ==========================================
``s_axis_*``     3.3 ns        shaper abuts the west edge
``m_axis_*``     4.5 ns        mode adaptation across the die
``dfl_*``        4.2 ns        mode adaptation across the die
``apb_*``        8.0 ns        APB interconnect, ``apb_clk`` domain
===============  ============  ==========================================

6. Hand-off views
=================

6.1 Views
---------

``make handoff`` writes the views below into ``build/REVISION/handoff`` from
the final database of the revision. The GDS and the netlist are copies of the
files that the sign-off run judged. Each timing model is written in an
``openroad`` session that has loaded only its own corner, because with both
corners loaded the fast model takes the slow clock-to-output. The models are
written from the functional constraints without their two
``set_driving_cell`` lines: with them, ``write_timing_model`` counts the
driving cell of a port into every arc from it, which the top counts again
behind its own drivers. On the base revision's final database the fast
model's clock-to-output arcs were 22 ps longer with the driving cells (0.463
against 0.441 ns at the smallest load on the first arc), and 636 table lines
differed. The SDC views are written in sessions of their own and keep the
driving cells.

=============  ======================  ===========================================
View           File                    Content
=============  ======================  ===========================================
GDS            ``rohc_gse.gds``        whole layout with the kit's cells and SRAMs
LEF abstract   ``rohc_gse.lef``        outline, pins, obstructions by layer
Liberty, slow  ``rohc_gse_slow.lib``   timing model at 1.08 V, 125 C
Liberty, fast  ``rohc_gse_fast.lib``   timing model at 1.32 V, -40 C
Netlist        ``rohc_gse.v``          flat routed netlist, without supply ports
SPEF           ``rohc_gse.spef``       parasitics of the routed database, nominal
SPEF, slow     ``rohc_gse_slow.spef``  the same, capacitance times 1.12
SPEF, fast     ``rohc_gse_fast.spef``  the same, capacitance times 0.88
SDC            ``rohc_gse.sdc``        functional-mode constraints as read
SDC, shift     ``rohc_gse_shift.sdc``  shift-mode constraints as read
=============  ======================  ===========================================

The SPEF is one extraction with the kit's nominal rules and cut resistance.
Each corner's copy scales its capacitance as the sign-off timing does (1.12
at slow, 0.88 at fast), and each timing model is built on its corner's copy.
The SDC files hold one mode each. Their port delays name a register clock pin
of this netlist as reference, so they apply to the netlist and not to the
timing model.

6.2 Read-back
-------------

``make handoff-check`` reads every view back once with the tool that will use
it and compares the views with each other (``REVISION=final`` for the final
revision). It exits with 1 on a mismatch and with 2 when a view is missing or
cannot be read. The results below hold for the views of both signed-off
revisions, written with ``make handoff`` from their final databases (run
records "closure of the base revision" and "final revision", section 9);
the netlist of the final revision has 117,325 instances, the base's
117,642.

============  ==========================================  ===========================================  ======
View          Read by                                     Compared with                                Result
============  ==========================================  ===========================================  ======
LEF           OpenROAD ``read_lef`` with the kit's        netlist ports (names, directions), supply    pass
              technology LEF                              pins
Liberty       OpenSTA, alone and instantiated in a        netlist ports, corner conditions, a path     pass
              small top with propagated clocks            through the model, fast against slow, the
                                                          same path in the flat netlist with the
                                                          corner's SPEF copy
Netlist       OpenROAD with the kit's LEF and slow        links, 206 ports                             pass
              Liberty
SPEF          OpenSTA on the netlist                      every loaded net annotated                   pass
SDC           OpenSTA on the netlist                      no warning, both clocks, ``check_setup``     pass
Pins          KLayout (GDS), OpenROAD (LEF)               pin shapes by layer, labels on their pin     pass
============  ==========================================  ===========================================  ======

The SPEF leaves 227 drivers unannotated. Every one of them drives a net
without a load, and so without a wire: the unused ``B_DOUT`` of five two-port
SRAMs, one unused read bit of ``u_dynamic_2`` and ``apb_paddr[1:0]``.

Each model is compared with the flat netlist at one path, from ``core_clk``
to ``m_axis_tvalid``, with the same boundary in both (ideal input edges, no
output load): the late and early arrivals may differ by at most 10 ps. On the
base revision's views they agree to 0.0 ps at both corners (slow 2.350 and
2.299 ns, fast 1.058 and 1.038 ns), on the final revision's to 0.1 ps (slow
2.410 and 2.364 ns, fast 1.089 and 1.071 ns). The comparison was seen to fail on the
fast model written with the driving cells: 29.1 ps apart.

The following was not read back. The obstructions of the abstract were not
compared with the GDS, and the abstract has not been placed in a chip. The
models were compared with flat timing at that one path only, not path by
path. The nominal SPEF was read at the slow corner only, the corner copies
only in the flat comparison, and the shift-mode SDC was not read back.

6.3 Timing models
-----------------

The models give every arc from the block's clock pins, and the clock
insertion inside the block as ``min_clock_tree_path`` and
``max_clock_tree_path``. Their values are listed below.

==========================  ==================  ==================
Clock, revision             Slow                Fast
==========================  ==================  ==================
``core_clk``, base          0.986 to 2.041 ns   0.460 to 0.988 ns
``core_clk``, final         0.994 to 2.183 ns   0.464 to 1.089 ns
``apb_clk``, base           0.479 to 0.556 ns   0.219 to 0.251 ns
``apb_clk``, final          0.473 to 0.555 ns   0.216 to 0.249 ns
==========================  ==================  ==================

These figures and the ones below are printed by ``make handoff-check`` on the
views of section 6.2, written without the SDC's driving cells.

Because the registers see the clock after this insertion, the inputs need
hold time at the clock pin, at most 1.314 ns at slow and 0.628 ns at fast in
the base (``scan_in[5]``) and 1.283 and 0.621 ns in the final revision
(``scan_in[6]``). The chip's tree must therefore balance the block's clock
pins with their insertion against the neighbouring registers. Clock to output
reaches 2.842 ns at slow and 1.271 ns at fast in the base and 3.073 and
1.365 ns in the final revision (``scan_out[0]``); ``core_clk`` to
``m_axis_tvalid`` takes 2.350 and 1.058 ns in the base and 2.410 and
1.089 ns in the final revision.
Note that the port budgets of section 5 are counted from the mean clock
arrival at the registers, and the model's arcs from the clock pin.

The models must be timed with propagated clocks. With ideal clocks, OpenSTA
takes the insertion out of every arc, as if the registers were clocked at the
pin. Each arc holds one value, without OCV derating, which the chip's analysis
applies. ``VDD`` and ``VSS`` appear in the models as plain input pins
without a ``pg_pin`` group, because the model writer emits no supply data.
The models carry no power data.

6.4 SRAM models
---------------

The ten SRAMs are represented in the flow by the kit's Liberty files at
slow and fast and by the kit's LEF abstracts, and in the GDS by the kit's
layouts. The figures below therefore rest on those models and are estimates
as far as the SRAMs contribute.

=========================================  ==================================================
Figure                                     SRAM view used
=========================================  ==================================================
setup and hold at SRAM pins, read paths    Liberty (setup, hold, clock to ``DOUT``)
SRAM clock lead, clock insertion minimum   Liberty (clock pin capacitance)
power on the workload, SRAM share          Liberty internal power
static IR drop, SRAM share                 Liberty power at the SRAM pins, without the
                                           macro's internal grid
wire parasitics over the macros            LEF obstructions, without the macro's wiring
=========================================  ==================================================
