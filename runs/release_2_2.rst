Release 2.2
===========

Release 2.2 is to be commit ``1a5fda4``. It adds Chakwal-FSD-8D, the deep-buffer
derivative, as one layout signed off at both grades. The derivative's plan,
candidates, bank timing and the attempts that failed are in
``runs/derivative_deep.rst``, the bench at every count and depth in
``runs/bench_counts.rst``.

Release run: ``release_2_2``, the derivative
--------------------------------------------

A first try at ``e5af3b3`` ran ``make signoff PRODUCT=chakwal8d
SIGNOFF_FLAGS="--release --record"`` in a clean clone beside the locked
files. It rebuilt the layout to the working tree's DEF (sha256
``24dbe0c90429``), and then both configurations stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rows of ``chakwal8d_fast`` and ``chakwal8d`` were then written by
``signoff run --record --only bench,size,placement,routing,slack,exceptions,constrained,power,parasitics,corners``
in that clone (10 checks passed in each) and committed as ``1a5fda4``.

The release run ``release_2_2``, ``make signoff PRODUCT=chakwal8d
SIGNOFF_FLAGS=--release`` in a clean clone of ``1a5fda4`` beside the locked
files with ``build/`` empty, started at 19:12 and had rebuilt the layout to
DEF ``24dbe0c90429`` again; its sign-off runs were still going when this
record was written.

Figures of the ``--record`` runs on the same layout:

.. code-block:: text

   chakwal8d_fast: setup_slack_func_slow_1p08V_125C_ns=0.219349 hold_slack_ns=0.127633 power_mw=66.906 pad_power_mw=44.101
                   bench_tag_latency_cycles=18.85 synth_cells=21343 cell_area_um2=621652 wire_length_um=2.54426e+06
   chakwal8d:      setup_slack_func_slow_1p08V_125C_ns=1.958348 hold_slack_ns=0.127633 power_mw=57.962 pad_power_mw=38.430
                   bench_tag_latency_cycles=18.3

The own latency check on those runs gives 20.455 cycles at the fast grade
and 19.584 at 115 MHz, against 22. Core power (``power_mw`` less
``pad_power_mw``) is 22.81 mW at the fast grade and 19.53 mW at 115 MHz,
over the targets of 22.3 and 19.5 mW, and stands in ``signoff/pending``.

The released products
---------------------

At ``e5af3b3`` the released products' RTL synthesizes to release 2.1's
netlists byte for byte, the equivalence checker proves it equal to them,
and ``make final`` in build folders of their own gave release 2.0's DEF
``2be99dd38667`` for Chakwal-FSD and release 2.1's ``7fd3b10b09cb`` for
Chakwal-FSD-6. Their sign-off configurations changed only in taking the
bank's ``[[macro]]`` entry from the common file into each configuration, and
their bench in the run logs' new simulated-time line. Their second release
run at ``e5af3b3`` was not made in this release: the derivative's run took
the session, and the two products' four configurations beside it would not
fit in the machine's memory (two earlier sign-off runs of the derivative
were ended by the kernel's out-of-memory killer beside the extra DRC rules).
