Run 22: version ECO of the ID register
======================================

The ``ID`` register (Interface, section Registers) reads 0x0000_0000_0104_1550
at 4 slices, with the version 0x10 in bits 27:20. The version becomes 0x11, so
an ID read answers 0x0000_0000_0114_1550, and only bit 20 of the second
response beat changes. This run makes that change on the release 1.3 layout
with spare cells and metal alone: no cell is added, removed, resized or moved,
fill included, and only the changed nets are routed. The RTL, the flow and
``tb/`` stay as they are, so ``make`` still rebuilds the release database
exactly. The patched sources live in ``build/eco/src`` (``make eco-source``,
from the three patches in ``eco/``), and the ECO has its own sign-off
configuration, ``signoff/isopod_rss_eco.toml``.

The patch plan
--------------

This section was written before the ECO stage ran on the release 1.3 layout.

Synthesis of the patched RTL (``make eco-synth``) was compared with the
release netlist register by register by the equivalence tool. Exactly one
register differs, the configuration unit's ``rsp_second[20]`` (the second
response beat, bit 20):

.. code-block:: text

   NOT-EQUIVALENT (mode strict)
     first difference: u_config.rsp_second[20]$_DFFE_PP_:data in frame 1, differs-under-names
     diagnosis (unchecked): points that differ, with registers paired by name or behaviour (1): u_config.rsp_second[20]$_DFFE_PP_:data

The register takes ``finish_data`` when a request finishes and holds
otherwise. Outside the answer state ``finish_data`` is the register value,
which is the ID where index bits 4 and 0 are both low (index 0x0000) or where
index bits 4 and 2:0 are all high (0x0017, the counter slot that does not
exist). A request finishes only in the states DECIDE, TABLE and ANSWER, and of
these only ANSWER has state bit 2 set. The new data input is therefore the
old one with one term added:

.. code-block:: text

   D' = D | (finish & !state[2] & id_select)
   id_select = (!index[4] & !index[0]) | (index[4] & index[2] & index[1] & index[0])

No net of the release layout carries ``id_select`` or a part of it, so
spare gates build it. The script looks for each input of the patch by its
function of the index registers, whatever buffers and repair's remapping made
of it, and takes, of the nets with that function, one wired no higher than
M4 and nearest to its spare. A first recipe used the positive index bits 4
and 0 and the existing gates for "bits 4 and 2 not both high" and "bits 0 and
1 not both high" (12 nets). On a trial layout (below) every net with three of
those four functions ran on M5 to M7, so rerouting them would have changed
those masks. The plan therefore builds the selection from the registers' QN
values, which nets on M4 or lower carry:

=========  ======  ==================================================  ================================
Gate       Spare   Inputs                                              Output
=========  ======  ==================================================  ================================
index_4_2  NOR2x1  QN of ``index[4]``, QN of ``index[2]``              index bits 4 and 2 high
index_0_1  NOR2x1  QN of ``index[0]``, QN of ``index[1]``              index bits 0 and 1 high
id_select  AO22x1  QN of ``index[4]`` and ``index[0]``, the two above  ``id_select``
id_value   OA21x2  ``id_select``, the tie net (A2), QN of ``state[2]``  ``id_select`` outside ANSWER
data_20    AO21x1  the hold enable, ``id_value``, the old data net     new data input of the register
=========  ======  ==================================================  ================================

A2 of the OA21 stays on its tie net, so that the OA21 serves as an AND. The
first three gates come from the spare module nearest to the index registers,
the last two from the module nearest to ``rsp_second[20]``. The script finds
the registers by name and the hold enable as the input of the register's data
mux that the muxes of the other 63 bits share, and it checks that the
register holds its value while that input is low. A dry run of the search on
the release 1.3 layout, which wrote nothing into the build, chose these:

.. code-block:: text

   Gate index_4_2  NOR2x1   spare_config_m2_nor2_2, module 13.0 um from the index anchor
   Gate index_0_1  NOR2x1   spare_config_m2_nor2_1, module 13.0 um from the index anchor
   Gate id_select  AO22x1   spare_config_m2_ao22_1, module 13.0 um from the index anchor
   Gate id_value   OA21x2   spare_slice1_m3_oa21_1, module 7.6 um from the register anchor
   Gate data_20    AO21x1   spare_slice1_m3_ao21_1, module 7.6 um from the register anchor

The patch changes the pins of these nets, each of which the stage routes
again from scratch:

=================================================  =====
Net                                                Count
=================================================  =====
Tie nets of ``config_m2`` and ``slice1_m3``        2
Nets of the QN of ``index[4]``, ``[2]``, ``[1]``, ``[0]``  4
Net of the QN of ``state[2]``                      1
Hold enable (one of its buffered nets)             1
Old data net of ``rsp_second[20]``                 1
New nets of the five spares                        5
Stated count (goal ``nets_rerouted``)              14
=================================================  =====

The new wires are to stay on M1 to M4, so that V4 and every mask above it
keep the release drawing, and the configuration holds them under ``layers``
of ``[frozen]``.
