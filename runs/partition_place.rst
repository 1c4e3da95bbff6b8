.. ----------------------------------------------------------------------------
.. partition_place.rst : partition placed on its committed outline
.. ----------------------------------------------------------------------------

===============================
Partition Placement on Outline
===============================

This run placed ``vai_partition`` on the outline that the flow now derives,
with the flow of commit ``3b8d735`` (``make LEVEL=vai_partition views`` from
an empty build folder, 2026-12-22). It replaces the placement on the previous
outline as the partition's placed figure.

1 Outline
=========

The floorplan stage derives the core from 53% utilization at an aspect ratio
of 4.42. The tap estimate was changed from four to two taps at the row ends,
and the width is rounded to the nearest step instead of up, so that the
measured figure lands on the target. The floorplan report gave::

   die                         226.368 x 51.300 um
   standard cells               3921.5 um2   28359 cells
   taps                           59.5 um2    2040 cells
   macros                       2106.7 um2
   utilization                   52.98 %

Repair during placement raised utilization to 54.50% (29,870 cells).

2 Timing and congestion
=======================

Setup repair aims 50 ps above the target because the global-route estimate
had read 38 to 47 ps below the placement estimate in earlier runs. The
summary report gave::

   placement worst setup slack          49.5 ps
   placement total negative slack        0.0 ps
   global route overflow                   0
   global route worst setup slack       11.2 ps
   global route total negative slack      0.0 ps

The worst path on the global-route estimate runs inside ``vai_setup`` from a
command register (fanout 15, then a buffer of fanout 16) through 20 cells to
``read_phase[1]_reg``. The SLVT share is 0.00%, with 30 RVT cells and the
rest LVT. The same run, repeated in a later session from an empty build
folder, gave the same slack to the tenth of a picosecond.

.. figure:: vai_partition_place.png

   The partition after placement. The banks are at the west (outer) end,
   the coefficient buffers in the middle, and the two lanes fill the east
   half, each split in two regions.

3 Not checked
=============

The lanes are placed without region constraints and each lane falls into
two regions, which lengthens some lane-internal nets. The placement was not
routed in this run, and clock trees were not built, so the slack is with
ideal clocks.
