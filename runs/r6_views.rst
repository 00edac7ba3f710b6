r6: hand-off views read back
============================

The hand-off views of run r6 were written from its final database
(``build/flow_r6``) into ``build/handoff_r6`` with the commands of the handoff
rule in ``flow/flow.mk``, typed by hand on 2 threads so that no stage of r6 was
rebuilt. They were then read back with the new ``make check-views``, which reads
the LEF into a fresh OpenROAD with the kit's technology and cell LEFs, and each
corner's Liberty into OpenSTA as one instance in a top of the same ports. There
the setup and hold at every input and the clock to output at every output are
compared with the block's own timing, in OpenROAD, of the final database with
the same corner's SPEF from the views. A figure may differ by at most 10 ps.

.. code-block:: text

   make check-views FLOW_BUILD=build/checks_views/flow VIEWS_DIR=build/handoff_r6 \
     VIEWS_BUILD=build/checks_views \
     VIEWS_DATABASE=build/flow_r6/results/ihp-sg13g2/sk_flagger/base/6_final.odb \
     CHECKS_OPENROAD="openroad -exit -no_splash -threads 2"

Faults in the views
-------------------

The views that the handoff rule first wrote had three faults. The first and
the third showed in the files themselves and the second in the read-back, which
now checks all three. Each was fixed in ``flow/write_views.tcl`` before the
views were written again.

* The SPEF of all three corners carried the same nominal values (0.0479 pF on
  the first net at every corner), and so did the slow and fast Liberty.
  ``adjust_rc`` scales parasitics that are already extracted, and it ran ahead
  of ``extract_parasitics``, where it changed nothing. It now runs after it.
* Every clock to output in the Liberty counted the SDC's 20 fF port load, and
  the chip's own load then came on top. The SDC is read after the SPEF, and its
  loads stay in the delays that ``write_timing_model`` starts from until the SPEF
  is read again, which the script now does.
* VDD and VSS were signal inputs of the model. They are now pg_pins with a
  voltage map.

The copy of the constraints without driving cells, and the logs of the view
sessions, now go into ``logs/`` beside the views instead of the flow's folder.

===================================================  ==============  ==============
Figure                                               First views     Views of r6
===================================================  ==============  ==============
Net capacitance in the SPEF, slow, typical, fast     the same        288.98,
                                                     values          260.44,
                                                                     232.02 pF
Largest difference of the model, slow                0.115 ns        0.0053 ns
Largest difference of the model, typical             0.073 ns        0.0064 ns
Largest difference of the model, fast                0.045 ns        0.0063 ns
Figures over the tolerance, slow, typical, fast      54, 46, 46      0, 0, 0
===================================================  ==============  ==============

The first views' figures of the model were compared after the SPEF fix, so
they show the load fault alone. The worst was ``scan_out[3]`` at slow, 4.699 ns
in the model for 4.584 ns in the block.

Comparison
----------

The model and the block agree to 6.4 ps at every corner. Inputs agree to
0.1 ps. The clock to output of the model is up to 6.3 ps early on the east
outputs whose internal wire to the pin is longest (``east_data[6]`` and
``east_data[10]`` to ``east_data[12]``, 0.14 to 0.17 pF), where the model's single
table replaces the wire's own delay. The worst figure of each group, in the
block and in the model:

================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (ns, against ``clk``)      Slow        Slow        Slow        Fast        Fast        Fast
                                  block       model       difference  block       model       difference
================================  ==========  ==========  ==========  ==========  ==========  ==========
West inputs, setup                -1.1279     -1.1279     0.0001      -0.6133     -0.6133     0.0000
West inputs, hold                 2.1031      2.1031      0.0000      0.9787      0.9787      0.0001
``scan_in``, setup                -1.2682     -1.2682     0.0000      -0.7381     -0.7381     0.0000
``scan_in``, hold                 1.9444      1.9444      0.0000      1.0513      1.0513      0.0000
``scan_en``, setup                1.7299      1.7299      0.0000      0.7084      0.7084      0.0000
``scan_en``, hold                 1.5413      1.5413      0.0000      0.7837      0.7837      0.0000
``test_mode``, setup              2.0375      2.0375      0.0000      0.6437      0.6437      0.0000
``test_mode``, hold               1.8468      1.8468      0.0000      0.9507      0.9507      0.0000
``rst_n``, setup                  2.0048      2.0048      0.0000      0.6351      0.6350      0.0001
East outputs, latest              4.4454      4.4432      0.0053      1.8030      1.8011      0.0061
East outputs, earliest            3.1921      3.1886      0.0053      1.3725      1.3697      0.0063
``scan_out``, latest              4.5835      4.5829      0.0018      1.9273      1.9271      0.0015
``scan_out``, earliest            3.7366      3.7365      0.0014      1.6100      1.6099      0.0014
================================  ==========  ==========  ==========  ==========  ==========  ==========

The difference column is the largest of the group, which need not be at its
worst port. ``rst_n`` has no hold figure on either side, since the SDC drops
its hold check. The typical corner was compared as well, with a largest
difference of 6.4 ps. Each port's figures are in
``build/checks_views/compare_CORNER.txt``.

The check fails on the abstract, on one item:

.. code-block:: text

   FAIL  pin clk: reaches 0.400 um outside the outline
   VIEWS FAIL abstract: 1 items failed

The clock pin is placed by ``place_pin`` at (1197.12, 0) um with a size of
0.2 x 0.8 um, so it is centered on the south edge and reaches 0.4 um below
the die in the database, the GDS and the LEF alike. Every other pin lies inside
the outline on its side and layer, with the shapes of the final database, and
VDD (35 shapes) and VSS (31) lie on TopMetal1 alone. The fix belongs to the pin
constraints that ``flow/floorplan.py`` writes, and it stays open.

Bad inputs
----------

The check was run once on each of four sets of views, each with one file
replaced, and failed on every one. The two bad Liberty files were written by a
scratch session that left VDD and VSS as signal pins, and the check fails on
those two ports as well.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Replaced view
     - Result
   * - Fast Liberty written with slow, typical and fast loaded
     - 54 figures over, ``east_data[0]`` 4.392 ns in the model for 1.803 ns
   * - Fast Liberty written from the SDC with its driving cells
     - 108 figures over, clock to output 40 to 45 ps late, setup and hold up to
       40 ps off
   * - LEF with ``west_sof`` moved 20 um north and ``scan_en`` moved to the west
       edge
     - three items more, both shapes differ from the database and ``scan_en`` is
       on the west edge
   * - Slow SPEF replaced by the typical one
     - parasitics at 1.0000 of the typical for 1.1096, and 106 figures over at
       slow

What was not run
----------------

The GDS, the netlist and the SDC views were written but not read back, and no
chip-level placement or routing was tried with the LEF. The views were written
with the flow's scripts and settings as they stood in the working tree at the
time, which differ from those that built r6 in later stages. Of those settings
the view sessions read only the list of corners, which now holds the typical
corner too, so the SDC views were resolved with three corners loaded instead of
two. No sign-off check ran on these views.
