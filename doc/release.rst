Apiary-MCE releases
===================

Release 1.0
-----------

Release 1.0 of Apiary-MCE is the design at commit 24cc72c: the RTL frozen at
d8f3faa with twelve translate lanes, and the layout of the flow at that
commit, 145.368 by 290.520 um with 18 macros. It is signed off by run R4
(section R4 of the run records). From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from the
RTL to GDS and built the hand-off views. The sign-off command then gave
SIGNOFF PASS with ``--release``, with nothing on the pending list, and every
project check passed in the same run. Later commits change documents and run
records only.

Views
~~~~~

The text views are committed in ``handoff/`` and sign-off holds them equal to
a fresh build. The others are built by ``make views`` into
``build/handoff/``. The checksums below are those of run R4's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``ec3aa17b9c0dcb17810979313d09c142f08020f4ad9b4c3fbcf0093316927032``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``32bd476f4ec80c6f1e08bd008c33ab36ede3d9aff782d57bb2c0d28146178a01``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``57954c381d73df143ca689ea7963bf588387b43c2476aaab7be07e9524cf7f9d``
   * - SDC, func
     - ``apiary_mce_func.sdc``
     - ``846754788bf734794960ef748403b4b9ba9d37131294384e5076a8d5e83c9a89``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``9fc3531cf4f00c34fee7bf86e7834c1404a06688fe97917508be8cf97950bcda``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``161e65a138a673e8008af7e5906201d145f4425e4b624b6b68d68eefd5a854b4``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``5eda07e0587f6c3263ab5c06bfca575e08f80bd8578e7788e379a7c4a1847c28``,
       ``09c274ab0c3de4b3926fdedfc5dd7cbaec3aeaf5672151cd20a15b4e67699044``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``a96b5facd7ece72f698cd62707291483cb57edffd2f4e29f560145054fda9213``,
       ``46cbac0448e2bbcaf801359b8286e90ec4609896227099e70a485ead1f351387``
   * - GDS, macros as black boxes (built)
     - ``apiary_mce.gds``
     - ``1359e4ad690bb164f1fa389630bee0a6ac16bf07870317cb4873b4b5468817e1``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``ff2aaf7851215feb67c1ab6468a4f09835aa52f16694f257fb1c773a877556e4``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``cba2ff795ea4b763fe1978e30b5ed5565b8111f18382d66c4713a07bb4a1200a``
       (both)
   * - Routed DEF (built, ``build/flow/6_final.def``)
     - ``6_final.def``
     - ``7deeb0a0b01b882d975baaa0d2643b926f629a041a72e6e34436a37a0c4ab31a``

The GDS header holds the date it was written, so a rebuild gives the same
layout under another checksum. The routed DEF is the start of the release 1.1
ECO, and every rebuild of 1.0 must give it again: ``make eco1-start-check``
compares it with the checksum above before the ECO's sign-off. The routed DEF of R4 equals that of run K3
byte for byte. The two SPEF files hold the same extraction, because the kit's
extraction rules have one RC corner.

The read-back of the views passed at both corners: the LEF abstract and both
models load in the timer, and the models' setup and clock to output at 27
pins a corner agree with flat timing of the routed block within 1.4 ps at
both corners, against a bound of 5 ps or 2%. How to place, connect and
time the block, and what the models contain, is in the integration notes.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R4
   * - Setup slack, func and shift, SS and FF
     - at least 0
     - +29.9 ps
   * - Hold slack
     - at least 0
     - +9.0 ps
   * - Clock insertion, SS and FF
     - at most 350 ps
     - 331.5 and 189.4 ps
   * - Clock skew, SS and FF
     - at most 80 ps
     - 63.7 and 39.1 ps
   * - SRAM clock lead, SS (FF)
     - 20 to 40 ps (never late)
     - 21.9 to 33.0 ps (9.3 ps at least)
   * - Static drop, VDD and VSS
     - 3%
     - 1.57% and 2.35%
   * - Cells, synthesized and placed
     - at most 84,000
     - 41,694 and 50,467
   * - Move, compare and translate rate
     - 31.5, 31.5 and 7.5 B/cycle
     - 31.94, 32.00 and 11.68 B/cycle

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The kit's DRC deck ran on 90 of the die's 450 windows, about a fifth of the
  die.
- The kit has no antenna rules, so antennas were not judged.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
- The macros are the kit's fakeram models, black boxes in the GDS with
  typical-only timing views and an estimated power (6 mW for each 64x256,
  2 mW for each 256x32, on top of their Liberty). Every timing figure on a
  path through a macro, the power (127.8 mW) and the static drop are
  estimates.
- Eight mutants of the two draws survive the testbench and could not be
  proved equivalent (mutant records, section M5).
- The port paths against the neighbours' 350 ps clocks leave +4.1 ps of setup
  at SS (``fr_ready``), the thinnest margin of the block.

Release 1.1
-----------

Release 1.1 of Apiary-MCE is the design at commit f1d164a. It makes every
translate-table replica readable through the register port
(``CONTROL.table_lane``, interface specification, section Table replicas),
and nothing else in the function changes. It was built as an ECO on the routed
database of release 1.0: the RTL and testbench changes are the patches in
``eco/``, the ECO stages add 248 cells to the 1.0 layout without moving or
removing any 1.0 cell, and only new and changed nets were routed again. It is
signed off by run R5 (section R5 of the run records). From a clean checkout
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
release 1.0, whose routed DEF had the checksum above, and gave SIGNOFF PASS
for it. It then ran the ECO, built the 1.1 hand-off views and gave SIGNOFF
PASS for ``signoff/apiary_mce_eco1.toml`` with ``--release``, with nothing
pending, and every project check passed on both releases in the same run.

Views of 1.1
~~~~~~~~~~~~

The text views of 1.1 are committed in ``handoff/eco1/`` and sign-off holds
them equal to a fresh build. ``make eco1-views`` builds all of them into
``build/eco1/handoff/``. The checksums are those of run R5's build (SHA-256).
The LEF abstract, the two SDC files and the pin list are the same files as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``ec3aa17b9c0dcb17810979313d09c142f08020f4ad9b4c3fbcf0093316927032``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``08b543c3e94434d6a2ddaf7274e6c9ce3f4e4573cc346b8cae58d15a47064940``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``f40f282655c7791988c95507b2d29db32ce0c11c496d5980b040de622d87b9b4``
   * - SDC, func
     - ``apiary_mce_func.sdc``
     - ``846754788bf734794960ef748403b4b9ba9d37131294384e5076a8d5e83c9a89``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``9fc3531cf4f00c34fee7bf86e7834c1404a06688fe97917508be8cf97950bcda``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``161e65a138a673e8008af7e5906201d145f4425e4b624b6b68d68eefd5a854b4``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``89d2ca6cccac4f9383d608a10882445b3d96d6dc350c54d0ed8526079762444b``,
       ``ec4b68866145c0acd687033c2ea552874b96eb24c9d421554b7f27d7516b6e41``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``39a08bfbb7c0cf41327c96e70ec445b995245d00564cb9fc2236e60d7e5e1ccd``,
       ``ce20ba32c0a11bbb374e205a53c5b9161d675e6fefc7b01055ebdefa729eeb49``
   * - GDS, macros as black boxes (built)
     - ``apiary_mce.gds``
     - ``1a3855dd47591660aad407928fed089dca659ddf625f315dd1ca29c7ad3d50eb``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``674ddc1f561bc0916b10155da25a83a81270d0555a002b6ac9515d7391d92332``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``1143f1ea3f6259b16c412e2370f7d2ed851025c0b073e042ef322187197bdfe0``
       (both)
   * - Routed DEF of the ECO (built, ``build/eco1/flow/6_final.def``)
     - ``6_final.def``
     - ``20b8329dfbbfe4bd7b274659ed92526b20eb48ada53c39ccbca30af40e4b01d9``

The routed DEF of the ECO in R5 equals that of run EC2 byte for byte. What
changed for the parent (two scan chains four flops longer, and model arcs
within 2.1 ps) is in the integration notes, section Release 1.1.

Results of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R5
   * - Setup slack, func and shift, SS and FF
     - at least 0
     - +31.0 ps
   * - Hold slack
     - at least 0
     - +8.6 ps
   * - Table read select at SS, table chip-enable hold at FF
     - at least 0
     - +481.7 ps and +36.0 ps
   * - SRAM clock lead, SS (FF)
     - 20 to 40 ps (never late)
     - 22.5 to 34.5 ps (9.3 ps at least)
   * - ECO against the routed 1.0 database
     - no 1.0 cell moved or removed
     - 0 moved, 0 removed, 248 added, 691 nets routed again
   * - Static drop, VDD and VSS
     - 3%
     - 1.57% and 2.35%
   * - Cells, synthesized (patched RTL) and placed
     - at most 84,000
     - 42,366 and 50,715

What was not checked in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 1.0 stand for 1.1 too: the DRC deck on 90 of 450
windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates. In addition:

- The ECO was built and checked from the released 1.0 database only.
- The lead of the new ``access_lane`` flops to the table macros is covered by
  the lead check only through each macro's earliest input register.
- Neither mutant draw of 1.1 put a mutant on the lines that 1.1 adds. Changed
  copies of the RTL checked those lines instead (mutant records, M6).

Release 2.0
-----------

Release 2.0 of Apiary-MCE is the design at commit 8fd7681. It is the function
of release 1.1, from the same RTL and patches, laid out again in a die of
129.924 by 259.740 um, 80% of the first outline, with the table macros in
facing pairs and 52 groups of spare cells (specification, section Release
2.0). It is signed off by run R7 (section R7 of the run records). From a
clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0, whose routed DEF had the
checksum above, and release 1.1 by the ECO, then laid out the derivative and
built its views. The sign-off command gave SIGNOFF PASS with ``--release``
for ``signoff/apiary_mce.toml``, ``signoff/apiary_mce_eco1.toml`` and
``signoff/apiary_mce_compact.toml``, with nothing pending, and every project
check passed on all three in the same run. Run R6 had done the same on
commit 5b756f7, before the two floorplans came to share one script, with the
same routed databases. Later commits change documents and run records only.

Views of 2.0
~~~~~~~~~~~~

The text views of 2.0 and the spare report are committed in
``handoff/compact/`` and sign-off holds them equal to a fresh build. ``make
compact-views`` builds all of them into ``build/compact/handoff/``. The
checksums are those of run R7's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``b7faf45a7fea8426c7d8b0cd89c0d059ef8ba2d35512ff719a7cba65864a57b0``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``e4b3d0d9251fe0d13cd7ab9d474ca4a164f43e303cf0e762efd97c495c5a6fda``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``b9c2e9e85bc822fa34c57aa5439b052c474275d9a3e829c4ce6e40cb69074a38``
   * - SDC, func
     - ``apiary_mce_func.sdc``
     - ``45e6beacd1f55c10d21ea7dbceeeda6dcc7b8dfdc0fa4b4ffb16a092d914e346``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``34dd09dac0834e97fc044d7f5244240521c25299e114b47735e5e27d496abf0f``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``6f402307d70f9f366b81caa236cf62fa40e127ed34b57df39b631953c94775db``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``bf53788271283ffffb4e4b3df3c52611ce137389db6edc9b55e87365da6e49d0``,
       ``13175167a6d4bd79c90dfc5446056bea73ec55db7418047c6d86a31accdc529c``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``903c5fa016ddbd581b20be903ad8a16761ee7bbee3be8d7a1c960dff04352d2f``,
       ``7dc922aac405b2a29b8515f10b314c46ff326941bf35541c5f478fbdae30f9af``
   * - Spare report
     - ``apiary_mce_spares.txt``
     - ``541a4013fd07a4af7ccc2cb777817e747a7973f7d461692457380ceaade3d00a``
   * - GDS, macros as black boxes (built)
     - ``apiary_mce.gds``
     - ``a871e99001ca368452514c4edfc289c996a4685fbecec559b80afe4235d02682``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``3f7e35d9d6183439a1ac2180bf69fe37e967151d2f61893226b85365e00c2846``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``f077d641e2a176b1165dfd2a662fd728daa831cc8192e97a32490762043c0314``
       (both)
   * - Routed DEF (built, ``build/compact/flow/6_final.def``)
     - ``6_final.def``
     - ``7f68a35311b15ee0e218d6c0b2fe781a87ee3c3e9d246169636c6f0affe54919``

The GDS header holds the date it was written, so a rebuild gives the same
layout under another checksum. The routed DEF of R7 equals those of runs F3
and R6 byte for byte, and so do the text views committed from F3. The SDC views hold
the budgets of release 1.0. They differ from its files
only in the clock pin to which the timer refers the port delays, which is a
spare flop's here. What changed for the parent (outline, pin positions, feed
points, spares, scan chain lengths) is in the integration notes, section
Release 2.0.

Results of 2.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R7
   * - Die area
     - at most 33,786 um2
     - 33,746.5 um2
   * - Setup slack, func and shift, SS and FF
     - at least 0
     - +46.6 ps
   * - Hold slack
     - at least 0
     - +6.4 ps
   * - SRAM clock lead, SS (FF)
     - 20 to 40 ps (never late)
     - 20.1 to 34.2 ps (7.7 ps at least)
   * - Port paths against 350 ps outside clocks, SS setup and FF hold
     - at least 0
     - +25.2 ps and +7.5 ps
   * - Static drop, VDD and VSS
     - 3%
     - 1.90% and 1.81%
   * - Cells, synthesized and placed
     - at most 84,000
     - 42,366 and 51,720, with 520 spares apart
   * - Pins against release 1.0
     - same edges and order
     - ports and pin order unchanged (frozen check)

What was not checked in 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 1.0 stand for 2.0 too: the DRC deck on 68 of the
compact die's 338 windows, no antenna rules, LVS without device extraction,
and the macros' timing and power as estimates. In addition:

- No metal-only ECO has been made with the spares. The spare report lists
  them, and their tie-offs are checked only as far as the floorplan check
  looks (each group's mix, the flop's clock and D).
- The derivative's mutant score is sign-off's single draw on the 1.1 RTL and
  bench; the second draw of 1.1 was not repeated.
- The table read and the port paths were read on routed databases only, not
  at placement; each layout took about 2.5 minutes to route.

Release 2.1
-----------

Release 2.1 of Apiary-MCE is the design at commit 802d2a7. It is release 2.0
with ``CONTROL.enable`` reset to 0 by the core reset and the sticky
``ERRORS`` bit 4, ``offered_disabled`` (specification, section Release 2.1),
built as a metal-only ECO on the routed 2.0 layout from 17 of its spare
cells. It is signed off by run R9 (section R9 of the run records). From a
clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1 and 2.0, whose routed
DEFs had the checksums above, ran the ECO on the routed 2.0 database and
built its views. The sign-off command gave SIGNOFF PASS with ``--release``
for ``signoff/apiary_mce.toml``, ``signoff/apiary_mce_eco1.toml``,
``signoff/apiary_mce_compact.toml`` and ``signoff/apiary_mce_eco2.toml``,
with nothing pending, and every project check passed on all four in the same
run. Later commits change documents and run records only.

Views of 2.1
~~~~~~~~~~~~

The text views of 2.1 and its spare report are committed in
``handoff/eco2/`` and sign-off holds them equal to a fresh build. ``make
eco2-views`` builds all of them into ``build/eco2/handoff/``. The checksums
are those of run R9's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``ae85bb851095ec0202d41734477c4a81bc945ba2856babd7e977110a4eac32e1``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``c60b517349be153ade150313d10156235cc89a61cb8e61d656763c1738d7f870``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``ce2b62c8910bb837876162015c283d008431f5e16a32da3fad11202026994825``
   * - SDC, func
     - ``apiary_mce_func.sdc``
     - ``45e6beacd1f55c10d21ea7dbceeeda6dcc7b8dfdc0fa4b4ffb16a092d914e346``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``34dd09dac0834e97fc044d7f5244240521c25299e114b47735e5e27d496abf0f``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``6f402307d70f9f366b81caa236cf62fa40e127ed34b57df39b631953c94775db``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``d92a4a22774a3f4dc4ce18e020e9163018fe6ab4a452e82a5985e3088ea90999``,
       ``57e6f5b729740cfded2eb24f78a7477c5ec5b30bbc88c264f17e84f727bacc0b``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``029e0f8460f4ade8e86cf5a3dee4018672a79a841730f14d60f600e4f75da3a7``,
       ``506a8eaf3dc36e1b2e87d42bdb4e72dde7cdd8107cc18a41a259c5f4af23db6b``
   * - Spare report, with each used spare's function and net
     - ``apiary_mce_spares.txt``
     - ``c207c922e1d6776b6ff87088cdf9a918b83e621d358241bbed30a3872e03ea1c``
   * - GDS, macros as black boxes (built)
     - ``apiary_mce.gds``
     - ``47a300760d3a0c906b2a0c8348e359b5a34e9da8353ad87efe2bde457209728f``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``5e7dede8bf78699dd2aee0c75369b6d938c85bf8b953441e6bf660376fa158d6``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``e27d55112d5fec205084defb053e749c3627611fdf4973471c553db547f5ae2d``
       (both)
   * - Routed DEF (built, ``build/eco2/flow/6_final.def``)
     - ``6_final.def``
     - ``03f38bebd9bfc2bbf6e3de383dbda0a790a8af963722ad4e02129eea06a995d9``

The GDS header holds the date it was written, so a rebuild gives the same
layout under another checksum. The routed DEF of R9 equals that of runs E1
and E2 byte for byte. The SDC views and the pin list equal those of 2.0 byte
for byte. The clock reports hold the same sinks in another order, because the
ECO's layout is read back from its DEF, and the ECO's wires moved 221 arrivals
at SS by up to 0.2 ps and 119 at FF by 0.1 ps; insertion and skew are those
of 2.0. The abstract holds the same shapes as 2.0's, with the supply
pins listed first, because the ECO's layout is read back from its DEF. The
timing models differ from 2.0's in the ``cmd_valid`` arcs, since a spare flop
is now one of its registers. What changed for the parent (the enable write,
bit 4, the masks) is in the integration notes, section Release 2.1.

Results of 2.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R9
   * - Start of the ECO
     - the released 2.0 DEF
     - checksum equal (``7f68a353…fe54919``)
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Nets routed again
     - at most the ECO's 34
     - 34
   * - Layers from V4 up, base layers, clock tree
     - unchanged
     - unchanged (frozen check)
   * - Setup slack, func and shift, SS and FF
     - at least 0
     - +46.6 ps
   * - Hold slack
     - at least 0
     - +6.4 ps
   * - Port paths against 350 ps outside clocks, SS setup and FF hold
     - at least 0
     - +25.2 ps and +7.5 ps
   * - SRAM clock lead, SS (FF)
     - 20 to 40 ps (never late)
     - 20.1 to 34.2 ps (7.7 ps at least)
   * - Static drop, VDD and VSS
     - 3%
     - 1.90% and 1.81%
   * - Bench, move, compare and translate rate
     - 31.5, 31.5 and 7.5 B/cycle
     - 31.94, 32.00 and 11.68 B/cycle
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.2%
   * - Mutants, all and control
     - 85% of 30, 70% of 20
     - 27 of 30 and 19 of 20 (sign-off's draw)

What was not checked in 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 2.0 stand for 2.1 too: the DRC deck on 68 of the die's
338 windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates. In addition:

- The flow's equivalence checker gave no answer on the ECO netlist, so the
  layout is compared with the 2.1 RTL by sign-off's equiv and rtl checks
  alone.
- The bench's clear in the cycle of an event pulses ``cmd_valid`` for one
  cycle without a transfer, against the command link's rule, while the
  engine is disabled. No changed design that fails to repeat a ``CONTROL``
  write cut by a core reset was tried.
- The table chip enables were not queried apart from the hold slack.

Release 3.0
-----------

Release 3.0 of Apiary-MCE is the function of release 2.1 at 1.1 GHz (``clk``
at 909 ps), laid out again in the outline, pins and pin order of release 2.0
(specification, section Release 3.0). Its RTL and bench changes are the
patches in ``eco/fast/``, applied after those of 1.1 and 2.1. The layout of
run H11 (commit ab26b87) gave SIGNOFF PASS for ``signoff/apiary_mce_fast.toml``
with ``--record`` (30 checks, nothing pending), and every project check passed
on it. Release 3.0 is the design at commit 0356302, and it is signed off by run
R10 (run records, Release run R10). From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1,
2.0 and 2.1, whose routed DEFs had the checksums above, laid out release 3.0
to the routed DEF of run H11 and built its views. The sign-off command gave
SIGNOFF PASS with ``--release`` for all five configurations with nothing
pending, and every project check passed on all five in the same run, which
took 96 minutes on 8 threads. Later commits change documents and run records
only.

Views of 3.0
~~~~~~~~~~~~

The text views of 3.0 and its spare report are committed in
``handoff/fast/`` and sign-off holds them equal to a fresh build. ``make
fast-views`` builds all of them into ``build/fast/handoff/``. The checksums
are those of run H11's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``b7faf45a7fea8426c7d8b0cd89c0d059ef8ba2d35512ff719a7cba65864a57b0``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``908b46c78cac92e191707b5c18170e4c666713c72246d6fc619d0ca4b969ab5d``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``9da5e0d5595ad4f216d1fa35430cad723846601c76c53831487adf5c1a31fb24``
   * - SDC, func (909 ps)
     - ``apiary_mce_func.sdc``
     - ``269956fe9db0fde4ddf82b497904dc3c9ef6f1c8fb738e77a1515bc39d54ef24``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``5e9f7c7243fa03fa768706c2c33fa06bf6344630bdc15026d8508086a5ff2c15``
   * - Pin list (equal to 2.0's)
     - ``apiary_mce_pins.txt``
     - ``6f402307d70f9f366b81caa236cf62fa40e127ed34b57df39b631953c94775db``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``458931ff94e4f3e830aaee2ffd51670392f0b7d2fca11cd55522134a88e55d64``,
       ``b4cb3306e319a28b1ea7844732a96f24559731cf20ec70c6e0f79d46e28a752f``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``b798782a4fda9b662914432c8183ec5f29dbd88d070f5606cdd6830b06fd73f6``,
       ``72241a12faaba3eb3a7e8780e3d280919ee8fe591d9486035838a6d98f44bedc``
   * - Spare report
     - ``apiary_mce_spares.txt``
     - ``0f5804718f5d82b133668a11e948269cff4abc9e0136f582b5d8abf89f302e61``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``f09e76398ec5641422defe6148f5c02c6a38900f22670ace36a78569b8883799``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``b7dd49e094e3a1af6c2a55b885d4b454deb88b7d4c9dba9b8f7f8e35b2ff52f8``
       (both)
   * - Routed DEF (built, ``build/fast/flow/6_final.def``)
     - ``6_final.def``
     - ``8dcda2d04489b592ac9797a283a6b146a7e99316845da302ba5b286757255da2``

.. list-table:: Targets of 3.0 (run H11)
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Setup and hold at 909 ps, SS and FF, func and shift
     - at least 0
     - +47.1 ps and +7.2 ps (sign-off)
   * - Port paths against 350 ps outside clocks
     - at least 0
     - +22.6 ps setup SS, +4.7 ps setup FF, +14.7 ps hold FF
   * - Insertion and skew, SS and FF
     - 350 and 80 ps
     - 325.6 / 185.6 ps and 56.4 / 34.7 ps
   * - SRAM clock lead, SS (FF)
     - 20 to 40 ps (never late)
     - 21.7 to 34.0 ps (14.8 ps at least)
   * - Hold buffers, SLVT
     - 10% of cell area, 28% of cells
     - 1.76%, 2.7%
   * - Static drop, VDD and VSS
     - 3%
     - 2.00% and 1.84%
   * - Cells
     - 84,000
     - 42,396 synthesized
   * - Workload power at 1.1 GHz
     - none
     - 134.78 mW (127.9 mW for 2.0 at 1 GHz)
   * - Bench, move, compare and translate rate; first store
     - 31.5, 31.5 and 7.5 B/cycle; 12 cycles
     - 31.94, 32.00 and 11.68 B/cycle; 10 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.3%
   * - Mutants, all and control
     - 85% of 30, 70% of 20
     - 27 of 30 and 19 of 20 (seed 1), 28 of 30 and 19 of 20 (seed 2)

What was not checked in 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 2.0 stand for 3.0 too: the DRC deck on 68 of the die's
338 windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates. In addition:

- The SRAM clock lead window was kept at 20 to 40 ps, not derived again from
  a path report at 909 ps. Run Q2 derived it after the release (8 to 49 ps),
  and 3.0's leads lie inside it.
- The port check read the first path group of each interface, so its FF
  hold figure for outputs was sign-off's basis. The check was corrected after
  the release, and run Q1 found 3.0's layout passing it (+22.6 ps setup at
  SS, +14.7 ps hold at FF).
- The table chip enables were not queried apart from the hold slack.

Release 4.0
-----------

Release 4.0 of Apiary-MCE is the engine of release 3.0 with eight translate
lanes, eight table replicas and 14 macros, at 1.1 GHz in an outline of its
own of 126.198 by 252.180 um (specification, section Release 4.0). Its RTL
change and vector patch are in ``eco/lanes8/``, applied after those of 1.1,
2.1 and 3.0. The layout of run N3 gave SIGNOFF PASS for
``signoff/apiary_mce_lanes8.toml`` with ``--record`` (30 checks, nothing
pending), and every project check passed on it. Release 4.0 is the design at commit 8a7dda2, and it is
signed off by run R11 (run records, Release run R11). From a clean checkout
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
releases 1.0 to 3.0, whose routed DEFs had the checksums above, laid out
release 4.0 to the routed DEF of run N3 and built its views. The sign-off
command gave SIGNOFF PASS with ``--release`` for all six configurations with
nothing pending, and every project check passed on all six in the same run,
which took 127 minutes on 8 threads. Later commits change documents and run
records only.

Views of 4.0
~~~~~~~~~~~~

The text views of 4.0 and its spare report are committed in
``handoff/lanes8/`` and sign-off holds them equal to a fresh build. ``make
lanes8-views`` builds all of them into ``build/lanes8/handoff/``. The
checksums are those of run N3's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``3f043aabef66435f6439e0c8ad15ad415fb649735487a52787b4c9a604a342e6``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``8d4f7081e57d62147bb5db0bfbef2d9c94d5bbabdd9deca909d3a1f1501f82f8``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``dd4d56f9ef163beaea98f8869852ecc9161ea0963ffc3e9208c9d1b32922ccd0``
   * - SDC, func (909 ps)
     - ``apiary_mce_func.sdc``
     - ``6c15e5267d7916c28bc57354043b59573db871a053eb224755209fb78d2c0c20``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``48d95cbe08b3dabb1751a2afa380a38ecee61a5d0bade810aab87c6a13bd17cc``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``1168cef544091edbe1c641273b44c0620e816d0158aa0eac1a9310a3519af45d``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``d07bd094e01e017df04f4bae48f63da7087d8330eaf516cb0cf6339fd7558894``,
       ``1e2919b06c8cd1180622e9cf2abdb486cf316d351d14f1d7485c3fd1f2d74cea``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``39d880b47de814b5c57f2a22d46bd3b6e586b88d25f5bc6b5f6e09888f7a6760``,
       ``d0f622767e64a21dc1b45a670c3cf2c1b896e1b0f351feeccc2c57f071dfec5b``
   * - Spare report
     - ``apiary_mce_spares.txt``
     - ``64fcba117bd7107511ef4f07bbe549135f5d700c064aed10067a72d29b98e1c5``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``5ac3ba5c336028412d55922c5bc9d651cf7f0853db05461ede9cd996629d6494``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``181f76a31147da8eb8e4f6ac939b9ae7a7138642648e59c4153153b22f8ba396``
       (both)
   * - Routed DEF (built, ``build/lanes8/flow/6_final.def``)
     - ``6_final.def``
     - ``d77514b88e51f6f967a0e02ac32ae4aa90ad1e4ea70d768a98988013e6effef9``

.. list-table:: Targets of 4.0 (run N3)
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Setup and hold at 909 ps, SS and FF, func and shift
     - at least 0
     - +33.5 ps and +7.4 ps (sign-off)
   * - Port paths against outside clocks, 350 ps at SS and 198.4 ps at FF
     - at least 0
     - +19.8 ps setup SS, +163.6 ps setup FF, +13.7 ps hold FF
   * - Insertion and skew, SS and FF
     - 350 and 80 ps
     - 325.2 / 186.2 ps and 69.9 / 42.8 ps
   * - SRAM clock lead, SS (FF)
     - 8 to 49 ps (never late)
     - 22.0 to 48.1 ps (13.6 ps at least)
   * - Hold buffers, SLVT
     - 10% of cell area, 28% of cells
     - 2.17%, 3.6%
   * - Static drop, VDD and VSS
     - 3%
     - 1.93% and 1.82%
   * - Cells
     - 84,000
     - 42,865 synthesized (3.0: 42,396)
   * - Die area
     - 32,000 um2, from 60% starting utilization
     - 31,824.6 um2, 60.09% at the start
   * - Workload power at 1.1 GHz
     - none
     - 113.87 mW (134.78 mW for 3.0)
   * - Bench, move, compare and translate rate; per lane; first store
     - 31.5, 31.5 and 7.5 B/cycle; 0.94; 12 cycles
     - 31.94, 32.00 and 8.02 B/cycle; 1.00; 10 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.3%
   * - Mutants, all and control
     - 85% of 30, 70% of 20
     - 27 of 30 and 19 of 20 in both draws
   * - Views read back
     - 5 ps or 2%
     - 0.7 ps at most

What was not checked in 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 2.0 stand for 4.0 too: the DRC deck on 68 of the die's
338 windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates. In addition:

- The table chip enables were not queried apart from the hold slack.
- The outside clock's arrival at FF rests on the neighbours' trees scaling as
  ours does, which the parent is asked to confirm.
- No table arrangement other than 2.0's was laid out, although global routing
  finds most of its congested edges in the corner that the four pairs leave
  free.
- The 4.0 vector patch changes the folder from which the copy's bench reads
  its vectors; the bench's own checks are those of 3.0.


Release 4.1
-----------

Release 4.1 of Apiary-MCE is release 4.0 with clock gates for power, laid out
again in 4.0's outline with 4.0's pins and pin order (specification, section
Release 4.1). Its RTL and vector patches are in ``eco/lowpower/``, applied
after those of 4.0. The layout of run LP1 gave SIGNOFF PASS for
``signoff/apiary_mce_lowpower.toml`` with ``--record`` (run LP2, 30 checks,
nothing pending), and every project check passed on it. Release 4.1 is the
design at commit 37e97de, and it is signed off by run R12 (run records,
Release run R12). From a clean checkout with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt releases 1.0 to 4.0 to their
released routed DEFs, laid out release 4.1 to the routed DEF of run LP1 and
built its views. The sign-off command gave SIGNOFF PASS with ``--release``
for all seven configurations with nothing pending, and every project check
passed on all seven in the same run, which took 77 minutes on 8 threads
with the 3.0, 4.0 and 4.1 configurations beside the others.

Views of 4.1
~~~~~~~~~~~~

The text views of 4.1 and its spare report are committed in
``handoff/lowpower/`` and sign-off holds them equal to a fresh build. ``make
lowpower-views`` builds all of them into ``build/lowpower/handoff/``. The
checksums are those of run LP1's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``3f043aabef66435f6439e0c8ad15ad415fb649735487a52787b4c9a604a342e6``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``eb565cbd0c8784be63e774c1caa9b34fed38ba1812f539f97bb646e1918a64ac``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``5510bfb00660275952aedc4468d5b37dcc79ff61b80ca55287c8a3fa7f791812``
   * - SDC, func (909 ps)
     - ``apiary_mce_func.sdc``
     - ``d98f652f3beb4695ee8a2fc61f14e0e520161c7eb5ee1dd51fb1636e0b034752``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``586bc46ea78b046d65cb7558497c98c14eaf8c8b7402863e79f902987e6882d4``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``1168cef544091edbe1c641273b44c0620e816d0158aa0eac1a9310a3519af45d``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``da384b5175ebb0b6f5858ef8e5938963a81fcb18d4efbac4ba0539259dbc1d8f``,
       ``959d931136863bd0e5151cb7b5f474a19b9691da7d3b41e27ed4c27c7b84c3c8``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``f45b6b8bdba493d3c3726ae7ee3bc54b683053ebad5fb3cb9ad4740ffab979e7``,
       ``f646a3365f7dc09bf1f573d10fa02d9238ee2e3486e8cd79c5da596975acb973``
   * - Spare report
     - ``apiary_mce_spares.txt``
     - ``5e9088700c5222badf5b0463a769291e166021f6d89fcecc2667856264346dea``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``c494ef495bc825b5724577edb610c5f517cda94d76456bc1d8cdcde8395aeb86``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``755900a15d41cbf7005c2e1a26c95bb6da166bcc7e4fa724f8f8e72a28cf2584``
       (both)
   * - Routed DEF (built, ``build/lowpower/flow/6_final.def``)
     - ``6_final.def``
     - ``e2fef381f004be405fae080b93e1069bd72cfc512bc16f7e053616e6c349f8a3``

The LEF abstract and the pin list are byte for byte those of 4.0.

.. list-table:: Targets of 4.1 (runs LP1 and LP2)
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Workload power at 1.1 GHz
     - 80 mW
     - 70.87 mW (4.0: 113.87), expected 71.8
   * - Gated clocks' open share on the workload
     - the specification's share per group
     - 12 of 12 groups within it
   * - Setup and hold at 909 ps, SS and FF, func and shift
     - at least 0
     - +43.4 ps and +8.0 ps (sign-off)
   * - Port paths against outside clocks, 350 ps at SS and 197.9 ps at FF
     - at least 0
     - +24.5 ps setup SS, +169.8 ps setup FF, +21.7 ps hold FF
   * - Insertion and skew at every flop and SRAM clock pin, SS and FF
     - 350 and 80 ps
     - 330.4 / 191.1 ps and 62.9 / 44.2 ps
   * - SRAM clock lead at the macro pins, SS (FF)
     - 8 to 49 ps (never late)
     - 21.3 to 36.0 ps (11.1 ps at least)
   * - Hold buffers, SLVT
     - 10% of cell area, 28% of cells
     - 2.20%, 2.2%
   * - Static drop, VDD and VSS
     - 3%
     - 1.52% and 1.55%
   * - Cells
     - 84,000
     - 42,112 synthesized (sign-off: 42,098)
   * - Die area
     - 31,826 um2 (4.0's outline)
     - 31,824.6 um2
   * - Bench, move, compare and translate rate; per lane; first store
     - 31.5, 31.5 and 7.5 B/cycle; 0.94; 12 cycles
     - 31.94, 32.00 and 8.02 B/cycle; 1.00; 10 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.2%
   * - Mutants, all and control
     - 85% of 30, 70% of 20
     - 26 of 30 and 19 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2)
   * - Scan shift, four-state reset check
     - every chain; no unknown control output
     - 16 chains; RTL and final netlist pass
   * - Views read back
     - 5 ps or 2%
     - 0.6 ps at most

What was not checked in 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 2.0 stand for 4.1 too: the DRC deck on 68 of the die's
338 windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates (52 mW of the power figure is sign-off's fixed
macro estimate). In addition:

- Survivor 10 of the first mutant draw, the inverted clock of
  ``u_op2_buf0``'s macro gate, is not caught by any case, because the
  sequencer never reads one macro in two consecutive cycles.
- The stop-condition assertions run only in the bench's RTL runs; a gate held
  open in the netlist is seen by the gate-share check on the workload alone.
- The rail currents are averages over the workload; current density is not
  judged on this kit.
- The forwarding loop's setup margin fell from +102.8 to +52.0 ps at SS, and
  why was not traced.
- The spread table arrangement was not laid out, since the gates lowered the
  congestion of 4.0's free corner.


Release 4.2
-----------

Release 4.2 of Apiary-MCE is release 4.1 with two defects mended that every
earlier release has (specification, section Release 4.2), laid out again from
synthesis in 4.1's outline with 4.1's pins and pin order. Its RTL and bench
patches are in ``eco/mend/``, applied after those of 4.1. The layout of run
M3 gave SIGNOFF PASS for ``signoff/apiary_mce_mend.toml`` with ``--record``
(30 checks, nothing pending), and every project check passed on it.
Release 4.2 is the design at commit f6043dd, and it is signed off by run R13
(run records, Release run R13). From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt releases 1.0 to 4.1
to their released routed DEFs, laid out release 4.2 to the routed DEF of run
M3 and built its views. The sign-off command gave SIGNOFF PASS with
``--release`` for all eight configurations with nothing pending, and every
project check passed on all eight in the same run, which took 111 minutes on
8 threads with the 3.0, 4.0, 4.1 and 4.2 configurations beside the others.

Defects of releases 1.0 to 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Register port. A core reset that starts after the core side has performed
  a register access and before, or just after, its ``reg_ack`` can make the
  port start the finished access again. The duplicate's ``reg_ack`` completes
  the next access, so a read returns another access's data, a write is
  acknowledged and never performed, or ``reg_ack`` comes with no access in
  flight. A write acknowledged during the reset can be lost, and ``CONTROL``
  then reads its reset value. A parent on these releases keeps register
  accesses away from a core reset, or reads back and repeats its last writes
  after one.
- First store. A non-overlapping MVC or MVCL whose operands have the same
  offset in their lines waits for source line 1 before its first store
  beat. Their bench measured the first store with in-order returns only, as
  10 cycles from the first return; with line 1 returned 40 cycles after line
  0 the first beat comes 50 cycles after line 0, against a limit of 12.

Views of 4.2
~~~~~~~~~~~~

The text views of 4.2 and its spare report are committed in
``handoff/mend/`` and sign-off holds them equal to a fresh build. ``make
mend-views`` builds all of them into ``build/mend/handoff/``. The checksums
are those of run M3's build (SHA-256).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - LEF abstract
     - ``apiary_mce.lef``
     - ``3f043aabef66435f6439e0c8ad15ad415fb649735487a52787b4c9a604a342e6``
   * - Liberty, SS (0.63 V, 100 C)
     - ``apiary_mce_SS.lib``
     - ``92c379fa4a0d9de959111b6262e7ccb08a6b17e4e0c28c7bdea2325472b82124``
   * - Liberty, FF (0.77 V, 0 C)
     - ``apiary_mce_FF.lib``
     - ``56940654f1fc4b400baec4f86b8ff8201db703182305c9736aece48887c2ebbd``
   * - SDC, func (909 ps)
     - ``apiary_mce_func.sdc``
     - ``9424e5434879e9f241ef41d433067619ac2d66b502d86adabc0620e0968736bb``
   * - SDC, shift
     - ``apiary_mce_shift.sdc``
     - ``45f663f98498a98b6c85521475b613413279006a72621ac1fc83dd28df35cd9c``
   * - Pin list
     - ``apiary_mce_pins.txt``
     - ``1168cef544091edbe1c641273b44c0620e816d0158aa0eac1a9310a3519af45d``
   * - Clock report, SS
     - ``apiary_mce_clock_SS.txt``, ``.tsv``
     - ``02f1baa096b8f7f393f0579808d4f3ef6ae338b1d6d7a793c6e289ca8218369a``,
       ``da12e9b14bf19d562326e6fe83ea23d4a017e50201e6ec494b5549dfe93cd53a``
   * - Clock report, FF
     - ``apiary_mce_clock_FF.txt``, ``.tsv``
     - ``222aafbee0612d5dfa3942bce44445927224b38be8ab486f735b37d98afafeb3``,
       ``965a1f79e212c92b7853c8ef555958e6a824d0aa3a3a2533ede83bef5e475389``
   * - Spare report
     - ``apiary_mce_spares.txt``
     - ``3a8fea1161afcaff45f4164f2a566daeefa76e7666ee032ae19855088b7d0b73``
   * - Final netlist (built)
     - ``apiary_mce.v``
     - ``06ced2e23c47573083f0edf90ecce8ab7fb7474193807f3fa9251254d30f3aa0``
   * - SPEF, SS and FF (built)
     - ``apiary_mce_SS.spef``, ``apiary_mce_FF.spef``
     - ``e45172c760f49914aa5f56886d43487dfa3c0b9f8aeb10f2c54ee39ca8ba3d20``
       (both)
   * - Routed DEF (built, ``build/mend/flow/6_final.def``)
     - ``6_final.def``
     - ``cb42530f62203d6566f1d55f2fe638a6995e6f56180bd4a1836662d6cb81b7be``

The LEF abstract and the pin list are byte for byte those of 4.1.

.. list-table:: Targets of 4.2 (run M3)
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - First store of every non-overlapping move, from the last source line
       that its first beat needs
     - 12 cycles
     - 10 cycles at worst over every run of the 4.2 bench
   * - Register access across a core reset
     - performed and acknowledged once
     - 384 swept resets pass; the model meets every rule but a register-port
       reset overlapping the core reset
   * - Workload power at 1.1 GHz
     - 80 mW
     - 71.02 mW (4.1: 70.87)
   * - Setup and hold at 909 ps, SS and FF, func and shift
     - at least 0
     - +47.6 ps and +8.2 ps (sign-off)
   * - Port paths against outside clocks, 350 ps at SS and 200.0 ps at FF
     - at least 0
     - +23.1 ps setup SS, +169.4 ps setup FF, +20.7 ps hold FF
   * - Insertion and skew at every flop and SRAM clock pin, SS and FF
     - 350 and 80 ps
     - 338.2 / 192.4 ps and 63.9 / 39.2 ps
   * - SRAM clock lead at the macro pins, SS (FF)
     - 8 to 49 ps (never late)
     - 16.5 to 29.6 ps (11.9 ps at least)
   * - Hold buffers, SLVT
     - 10% of cell area, 28% of cells
     - 1.98%, 4.3%
   * - Static drop, VDD and VSS
     - 3%
     - 1.57% and 1.62%
   * - Cells
     - 84,000
     - 42,421 synthesized (sign-off: 42,407)
   * - Die area
     - 31,826 um2 (4.0's and 4.1's outline)
     - 31,824.6 um2
   * - Bench, move, compare and translate rate; per lane
     - 31.5, 31.5 and 7.5 B/cycle; 0.94
     - 31.94, 32.00 and 8.02 B/cycle; 1.00
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.3%
   * - Mutants, all and control
     - 85% of 30, 70% of 20
     - 26 of 30 and 18 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2)
   * - Scan shift, four-state reset check
     - every chain; no unknown control output
     - 16 chains; RTL and final netlist pass
   * - Views read back
     - 5 ps or 2%
     - 0.7 ps at most

What was not checked in 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of release 4.1 stand for 4.2 too: the DRC deck on 68 of the die's
338 windows, no antenna rules, LVS without device extraction, and the macros'
timing and power as estimates. In addition:

- A register-port reset that overlaps a core reset loses a write that the
  core reset cut, which the register-port model reports; the block has no
  power-on reset to tell that case from power-up.
- The first-store check leaves out moves whose first beat holds no source
  byte, moves that store nothing and an MVCL stopped inside its first beat,
  and it does not allow for a late destination translation. The reset sweep
  starts 0.1 ns after ``reg_req`` rises.
- Survivor 111 of the first mutant draw adds one TLB request after an MVCL
  stop, which the specification allows, so no case catches it.
- Sign-off ran all twelve bench runs, the reset sweep among them, on the
  synthesized and final netlists without cell delays; no timed simulation of
  the crossing was made.
