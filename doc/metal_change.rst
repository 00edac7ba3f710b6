Metal-only change
=================

A metal-only change rewires the routed block with the spare cells that the flow leaves in
every cluster, so that only the metal and via masks are made again. We start from the final
database of the base variant, apply a patch file that names the connections to make and to
cut, route the changed nets again and write the result as a flow variant of its own
(``metal_change``). Every cell of the base, fill and spares included, keeps its master and
place, and the sign-off configuration ``signoff/metal_change.toml`` holds the result to that.

Running a change
----------------

.. code-block:: sh

   make metal-change PATCH=flow/changes/rehearsal.patch
   make signoff-metal-change

The first target reads ``build/flow/results/ihp-sg13g2/sk_flagger/base/6_final.odb``, runs
``flow/metal_change.tcl`` and then the flow's own final report and GDS for the variant. The
hand-off views (LEF, Liberty and SPEF by corner, netlist, SDC by mode and the GDS) go to
``build/metal_change/handoff``. The run time, from the start of the script to the last view,
is written to ``run_time.log`` in the variant's log folder.

Patch file
----------

A patch is plain text with one command a line. A ``#`` starts a comment. Names are written as
the database spells them, with bus brackets escaped (``u_pyramid.b_word\[62\]``).

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``net NAME``
     - Creates a net. It must not exist, and another line must give it a pin.
   * - ``connect INST PIN NET``
     - Moves the pin from its net, if any, to ``NET``.
   * - ``disconnect INST PIN``
     - Leaves a spare's pin unconnected. A spare's output may be left so, an input may not.

The stage refuses a patch, with a ``FLW`` error and before anything is routed, when:

* an instance, pin or net does not exist, or a new net gets no pin;
* a pin is named twice, or is moved to the net that it is on already;
* a cell other than a spare (``spare_cNN_KIND``) is disconnected, or gets a pin connected
  that was unconnected, since such a cell may only move a pin to another net;
* a tie cell (``spare_cNN_tie_*``), a supply pin or a supply net is named;
* a tie net of the spares is given a new load, so that a spare input leaving its tie net
  changes nothing else on that tie;
* the line asks to create, delete, move, place, resize or swap a cell;
* a changed net ends with no driver or several, an input of a changed cell is left open, or a
  changed net is over the fanout limit of 8.

After routing, the stage compares every instance and every pin with the base. A cell that was
added, removed, moved, turned or resized, or a pin on a net that the patch does not give it,
fails the run, as do antenna and routing violations and a pin of a changed net that no shape of
its new wire touches. The failed database is kept as ``6_0_metal_change-failed.odb``.

Routing
-------

The changed nets lose their wires and get new global routes within
``global_route -start_incremental`` and ``-end_incremental``. The detailed router then routes
them, and also rips up and redraws some wires of neighbouring nets (21 nets besides the two
changed ones in the first trial). Nothing may be placed, so antenna faults are repaired by layer
change only. ``repair_antennas -jumper_only`` inserts jumpers only while no net of the block
has detailed wires, so on the final database it merely checks the new global routes. A net that
the detailed route leaves over the antenna ratio loses its wires and is routed again from its
guides, up to three times, before the stage fails. One round was needed in two of the three
trials, and it cleared the fault each time.

Note that the router reports no open. On the trial build, the pins of
``u_pyramid.u_pyr_b.u_macro`` lie off the routing grid (DRT-0418), and a changed net on
``A_DOUT[62]`` was routed to its two flop pins but not to the macro, with no violation
reported. The stage therefore checks that every pin of a changed net touches its wire. A change
on a net with a macro pin should be avoided, or tapped from a cell pin of that net instead.

Sign-off
--------

``signoff/metal_change.toml`` includes the block's locked limits and has the block's macros,
modes, inserted scan and crossings. Its ``[frozen]`` table starts from the base's final
database and keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. A spare flop that is taken into use becomes a new clock sink, so
``spare_c*_flop`` is excepted. Equivalence compares the change with the base's synthesized
netlist, because a metal-only change keeps the function.

Rehearsal
---------

``flow/changes/rehearsal.patch`` is the change that was made once on the routed database of
release 1.3 (run r21 in ``runs/``), and it is the template for the next one. It copies a
register into the spare flop of the nearest cluster, on the same D and RESET_B nets and on the
nearest clock leaf of the same clock source, and moves the register's far loads to the copy
through the inverters of two clusters more than 100 um apart. The register keeps its scan path
and its nearer loads. The patch names the nets of that database, so a change on another build
must name its own.
