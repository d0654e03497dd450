Planted faults
==============

CI plants known bugs in copies of the design and fails unless our checks
catch every one of them. The faults live in ``tests/mutations/faults.tsv``,
one row each. ``scripts/mutate.py draw`` picks the lines at random and appends
rows, and ``scripts/mutate.py run`` plants each fault in its own copy of the
tree under ``build/mutation/<row>/`` and runs the check that the row names.
The real ``rtl/``, ``constraints/`` and ``scripts/`` files are never touched.

Drawing
-------

A draw takes a seed and a count and uses its own random generator, so the
same table and seed always give the same rows::

   python3 scripts/mutate.py draw --count 2 --seed 3 --pool rtl
   python3 scripts/mutate.py draw --count 1 --seed 3 --pool flow

A line is a candidate when at least one operator of its file type applies to
it, with comments blanked first. The draw picks a candidate line, then one of
the operators that apply, then one site on the line (the second ``&&``, for
example). Before a row is appended its mutant is linted with Verilator, and a
mutant that does not build is skipped and never enters the table. A draw never
repeats a fault that is already listed.

The ``rtl`` pool holds every file under ``rtl/`` that a unit testbench or the
clock check builds. The ``flow`` pool is ``constraints/gt.lpf``, the
``Makefile`` and any Tcl or make fragment in ``scripts/``. The Python checkers
themselves are never drawn from. ``gt_core.sv``, ``object_store.sv``,
``gt_top.sv``, ``host_port.sv`` and ``reg_decode.sv`` are only covered by the
top-level testbench, which takes more than four minutes to build and run, so
they are drawn from only when named with ``--files``, and such rows then use
the ``smoke`` check.

Operators
---------

======================  ========  ==================================================
Operator                Files     Fault
======================  ========  ==================================================
``invert_condition``    RTL       ``if (c)`` becomes ``if (!(c))``
``swap_lt_le``          RTL       ``<`` and ``<=`` swapped, also ``>`` and ``>=``
``constant_by_one``     RTL       a literal moved by one (``3'd6`` to ``3'd7``),
                                  ranges are left alone
``swap_and_or``         RTL       ``&&`` and ``||`` swapped
``drop_sum_term``       RTL       the term after one ``+`` removed
``stuck_at``            RTL       right side of an assignment set to ``'0`` or
                                  ``'1``
``change_frequency``    LPF       a FREQUENCY raised by 1 MHz
``drop_locate``         LPF       a LOCATE line removed
``change_io_type``      LPF       LVDS to LVCMOS25, LVCMOS25 to LVCMOS33, LVCMOS33
                                  to LVCMOS25
``drop_clock``          Makefile  one clock removed from ``CLOCKS`` or from a
                                  ``--clock`` list of ``pnr_report.py``
``drop_option``         Makefile  one option that the flow check requires removed
                                  (``--lpf $(LPF)``, ``--require-hold``, the clock
                                  list)
======================  ========  ==================================================

A ``<=`` outside parentheses is a nonblocking assignment and is never
swapped.

Checks
------

Each file has one check, chosen when its row is drawn.

=================  ===================================================  ===============================
Check              Files in ``rtl/``                                    Command
=================  ===================================================  ===============================
``engine``         ``pair_lane``, ``pair_engine``, ``engine_mult``,     unit test ``engine``
                   ``engine_rom``
``cuts``           ``cut_unit``, ``cut_chain``, ``cut_array``           unit test ``cuts``
``link``           ``link_fifo``, ``link_align``, ``link_deframe``,     unit test ``link`` (link 0)
                   ``link_rx``
``output``         ``algo_lane``, ``algo_unit``, ``out_link``,          unit test ``output``
                   ``out_reg_bridge``, ``machine_timing``
``clocks``         ``gt_clocks``, ``sync_reset``                        ``make clocks``
``smoke``          the five files named above                           ``make -C tests/tb smoke``
``constraints``    none (``constraints/gt.lpf``, ``Makefile``,          ``scripts/check_constraints.py``
                   ``scripts/*.tcl``)
=================  ===================================================  ===============================

``scripts/check_constraints.py`` reads the LPF, the port list of ``gt_top``,
the PLLs in ``gt_clocks.sv`` and the ``Makefile``. It fails when a port of
``gt_top`` has no LOCATE or no IO_TYPE, when a port has the wrong standard
(LVDS for the 29 pairs, LVCMOS33 for the flash, LVCMOS25 for the rest), when
an LVDS port is outside banks 2, 3, 6 and 7, or when a bank would need two
supply voltages. It also works out every PLL output from the dividers and its
reference and compares it with the clock plan, and it checks the nextpnr
options, the clock lists handed to ``pnr_report.py``, that ``release-pnr``
judges its seeds with ``release_check.py``, which passes ``--require-hold``,
and that it runs each seed through ``env`` under ``timeout``. The Trellis
pin database must be installed, or the check fails.

A Verilator lint catches nothing semantic, so it is used only to screen out
mutants that do not build and never counts as a catch.

Running
-------

``python3 scripts/mutate.py run`` copies the tree once without changes and
runs every check that the table uses there. A check that fails on the
unchanged tree is an error, because its verdict on a mutant would mean
nothing. Each row then gets its own copy with its one fault, and its check
must fail there. A check that times out on a mutant (after 15 minutes) counts
as a catch. Up to four checks run at once (``--jobs``). The run exits non-zero
when a fault survives, when a row's anchor no longer finds its line, when a
mutant no longer builds, or when a check cannot run. ``--record`` marks the
caught rows in the table, and ``--rows`` runs a subset.

The make target ``test`` runs it as the last step.

The table
---------

==============  ===============================================================
Column          Meaning
==============  ===============================================================
``row``         ``M001`` onwards, never reused
``file``        path from the top of the repository
``anchor``      the line's code with comments removed and whitespace collapsed
``occurrence``  which of several identical lines, counted from the top
``context``     hash of the nearest non-blank lines above and below
``operator``    one of the operators above
``site``        which match of the operator on the line, from 0
``fault``       readable form of the change
``check``       the check that must catch it
``status``      ``drawn``, ``caught`` or ``equivalent``
``note``        the reason, for an equivalent fault
==============  ===============================================================

The fault follows its line. A row is found by its anchor text first, and when
that text occurs more than once, by its context and then by its occurrence.
When the text is gone because the line was rewritten or a signal renamed, the
line whose context still matches is used. When neither finds it, the run
stops with an error that names the row, and the anchor must be brought up to
date by hand so that the same fault sits on the same logic.

The rules for changing the table are:

* Rows are appended by ``draw`` before they are run, and old rows are never
  rewritten by it.
* A row leaves only when its mutant no longer builds or the logic it sits on
  has been deleted.
* A fault that survives and is shown to change no behaviour stays listed as
  ``equivalent`` with the reason in ``note``, and another row is drawn.
* A surviving fault that does change behaviour is a gap in the checks. The
  check is improved and the row stays as it is.
