.. ===========================================================================
.. cell_list.rst: yield-approved standard cells of cfp_top
.. ===========================================================================

===========================================================
Huelva-CFP color-flow post-processor: approved cell list
===========================================================

1  Library
==========

``cfp_top`` is built from a subset of the sky130_fd_sc_hd library that the
fab has approved for yield. The subset is not stored in the repository. It
is derived at build time from the installed PDK by
``scripts/approved_cells.py``, which reads every cell name from the Liberty
files of sky130_fd_sc_hd and the cell classes from its LEF, and removes the
cells of section 2.

The script writes three files into the folder that is its one argument. It
prints its usage for ``-h`` or ``--help`` and refuses any other argument that
begins with ``-``.

.. table:: Derived files

   ==================  ========================================================
   File                Content
   ==================  ========================================================
   approved_cells.txt  one approved cell name per line
   removed_cells.txt   each removed cell with the reason for its removal
   dont_use.txt        the removed names on one line, for ``DONT_USE_CELLS``
   ==================  ========================================================

The fill and tap cells (``fill_*``, ``tap_*``, ``tapvgnd*``,
``tapvpwrvgnd_1``) have a LEF view but no Liberty view. They are approved,
because no rule removes them and the flow places them in every row.

With the PDK installed on the build machines, 437 cells are read (428 with
Liberty, 9 physical-only), 345 are approved and 92 are removed.

2  Removed cells
================

The removal rules are listed below. A cell that meets several rules is
reported under the first one that applies, in the order of the table.

.. table:: Removal rules

   ====================================  =============================================  =====
   Rule                                  Cells removed                                  Count
   ====================================  =============================================  =====
   low-power cells                       every ``lpflow_*`` cell                        34
   low-power variants                    ``clkinvlp_2``, ``clkinvlp_4``                 2
   probe cells                           ``probe_p_8``, ``probec_p_8``                  2
   complex gates                         ``a2111o*``, ``a2111oi*``, ``o2111a*``,        38
                                         ``o2111ai*``, ``a311o*``, ``a311oi*``,
                                         ``o311a*``, ``o311ai*``, ``a32o*``,
                                         ``a32oi*``, ``o32a*``, ``o32ai*``
   four-input multiplexers               ``mux4_1``, ``mux4_2``, ``mux4_4``             3
   flip-flops with set and reset         ``dfbbn_1``, ``dfbbn_2``, ``dfbbp_1``,         6
                                         ``sdfbbn_1``, ``sdfbbn_2``, ``sdfbbp_1``
   drive 12 or 16                        ``buf_12``, ``buf_16``, ``bufbuf_16``,         7
                                         ``bufinv_16``, ``clkinv_16``, ``inv_12``,
                                         ``inv_16``
   ====================================  =============================================  =====

3  Interpretation of the rules
==============================

3.1  Drive strength
-------------------

The number after the last underscore of a cell name is its drive strength
only for logic cells (LEF class ``CORE``). For decoupling, fill, tap and
antenna cells it is a width, so ``decap_12`` is kept. Clock buffers
(``clkbuf_*``) are exempt from the drive rule, and ``clkbuf_16`` is the only
one that it would have removed. The exemption does not extend to clock
inverters, so ``clkinv_16`` is removed. The low-power clock buffer
``lpflow_clkbufkapwr_16`` is removed as a low-power cell.

3.2  Complex gates
------------------

The gate rule matches the whole function name, so related functions such as
``a31o``, ``a21o``, ``a221o`` and ``o31a`` are kept. Every output form
(``o``, ``oi``, ``a``, ``ai``) of the six named functions is removed.

3.3  Set and reset
------------------

A flip-flop is removed when its Liberty ``ff`` group has both a ``clear``
and a ``preset`` attribute. Flops with only a reset (``dfrtp``) or only a
set (``dfstp``) and every latch are kept.

3.4  Low-power and probe variants
---------------------------------

Every cell of the ``lpflow`` family is removed, including its decap,
bleeder, isolation and level-shifter cells. ``clkinvlp_2`` and
``clkinvlp_4`` are the library's lower-power clock-tree inverters and are
removed as low-power variants. The probe cells are ``probe_p_8`` and
``probec_p_8``.

4  Checking netlists
====================

``scripts/check_cells.py`` holds every netlist from synthesis to the final
route to the approved list, hold and timing repair included. It fails on
any instance of a cell that is neither approved nor an SRAM macro
(``sky130_sram_*``), and it names each such cell with its instance count.
A netlist that cannot be read, or that holds no instance, also fails. The
case ``tests/cases/check_cells_bad.v`` holds removed cells and must be
rejected.
