.. ============================================================================
.. top-congestion.rst
.. Run record: congestion map of the top's global route
.. ============================================================================

=============================
Congestion of the Top's Strip
=============================

The top's strip is 22.14 um high and runs along the south edge under the
eight slices. It holds the top's own logic in fenced groups (the west
group, the centre group, the quarter cells and one strip stage under each
slice). Its east-west buses run on M4 and M6, and M5 and M7 carry the
branches into the slices and the power straps. The slices' abstracts
block M2 to M6 over their area, so every top-level wire below M7 runs in
the strip, in the channels between the slices (9.94 um wide) or in the
north rows.

``make congestion-map`` maps the global route that the flow keeps after
its repairs (``build/gifu_fdg/pnr/groute.odb``).
``scripts/congestion_map.tcl`` writes the usage and capacity of every
gcell on M2 to M7, with the slice and fence that the gcell lies in, to
``build/gifu_fdg/reports/congestion.csv``. ``scripts/congestion_map.py``
prints the figures of this record and draws
``doc/images/gifu_fdg_congestion.png``.

1. Method
=========

After each global route the router leaves its map in the database's gcell
grid, the grid that OpenROAD's congestion heat map draws. For every gcell
(0.57 um square, 1,792 by 305 over the die) and routing layer it holds the
tracks that cross the gcell (capacity) and the tracks in use. The tracks
in use count the wires and also the tracks lost to blockages, to the
straps and to the layer adjustments of the flow's global route (a quarter
on M2, a tenth above). A gcell at 100% therefore has no track left beyond
the reserve, a gcell over 100% uses the reserve, and an empty gcell shows
the reserve alone (4 tracks on M2, 1 or 2 on the layers above).

The stored grid was read instead of making a new map, for three reasons.
It is the map of the route that the flow kept, after the incremental route
that follows the repairs, while a second ``global_route`` would route
again and give another map. The heat map's own dump needs the viewer,
which the router does not have. Guides counted against the tracks would
count every via landing as a track.

The make target runs the script in the router, since OpenROAD does not
read the router's database (``tools/``). The script keeps to OpenROAD's
commands, and it also ran in OpenROAD on a database that OpenROAD's own
global route wrote from ``groute.def`` with the same layers and reserve.
That route is another router's and was not used for the figures below.

2. Run
======

The map was made from the database of the clean run of commit 3ac1df9
(``groute.odb``, SHA-256 f9ad23744299), which equals the one in
``build/gifu_fdg/pnr``. Both scripts took 7 s together on one thread, and
two runs gave the same picture byte for byte. The table holds the three
gcells over capacity that make up the 3 tracks over the reserve of the
runs table::

    congestion: 3 gcells over capacity
    congestion:   M4 13/12 at (713.07, 12.54)
    congestion:   M2 16/15 at (583.68, 14.25)
    congestion:   M4 12/11 at (713.07, 21.09)

The script was seen to fail on the clock-tree database, which has no
global route, and the plot on a table cut short.

3. Results
==========

The strip has 69,888 gcells and the seven channels 29,900. Their figures
are given in the following table. Mean is the average share of capacity
in use, worst is the fullest gcell in tracks in use over capacity, and the
last two columns of each group give the share of gcells at 90% or more and
at capacity or over.

=====  ======  ======  ======  ======  =======  =======  =======  =======
Layer  Strip   Strip   Strip   Strip   Channel  Channel  Channel  Channel
       mean    worst   90%     full    mean     worst    90%      full
=====  ======  ======  ======  ======  =======  =======  =======  =======
M2     67%     16/15   7.7%    3.0%    28%      14/14    0.9%     0.9%
M3     22%     16/16   0.0%    0.0%    13%      7/16     0.0%     0.0%
M4     61%     12/11   6.5%    2.1%    18%      12/12    0.9%     0.9%
M5     28%     11/11   2.9%    0.0%    25%      11/12    5.2%     0.0%
M6     58%     9/9     6.6%    6.6%    18%      9/9      4.4%     4.4%
M7     26%     8/8     4.1%    4.1%    26%      8/8      6.0%     6.0%
=====  ======  ======  ======  ======  =======  =======  =======  =======

The horizontal layers carry the strip, at 58% to 67% on average against
22% to 28% on the vertical ones. Of the 4,578 full M6 gcells in the strip,
3,568 lie in the two rows of the M6 straps (2.85 and 13.11 um), and 2,628
of the 2,832 full M7 gcells lie in the columns of the M7 straps. In the
channels, 258 of the 282 full gcells on each of M2 and M4 form the column
at 386.46 um, which ends 0.04 um short of the west edge of ``u_slice_3``.
No channel gcell is full on M3 or M5, and M5 reaches 90% in two columns of
each of the channels east of ``u_slice_0``, ``u_slice_3`` and
``u_slice_6``.

The strip's load lies in its fences, as the following table shows for the
two lower horizontal layers. Each pair gives the share of the fence's
gcells at 90% or more and at capacity.

==================  =============  =============
Fence               M2             M4
==================  =============  =============
west                32.1 / 13.6%   27.1 / 9.8%
strip_stage_0       16.5 / 6.8%    12.4 / 5.0%
strip_stage_1       31.0 / 16.1%   24.8 / 10.9%
west_quarter        23.2 / 5.8%    16.3 / 2.1%
strip_stage_2       45.2 / 23.3%   37.1 / 15.8%
strip_stage_3       33.1 / 19.1%   28.6 / 12.7%
centre              6.5 / 1.2%     4.7 / 0.7%
strip_stage_4       17.8 / 7.2%    9.6 / 4.0%
strip_stage_5       31.1 / 12.9%   19.4 / 5.6%
east_quarter        20.1 / 6.7%    10.0 / 1.7%
strip_stage_6       25.2 / 13.0%   18.3 / 7.8%
strip_stage_7       6.8 / 2.5%     2.5 / 0.7%
outside the fences  2.2 / 0.4%     2.6 / 0.5%
==================  =============  =============

Outside the fences, where the buses run, only 2.2% of the M2 gcells and
2.6% of the M4 gcells reach 90%. The strip's hot spots are its fenced
groups, where the cells' pins and local wires meet, and the fullest is
``strip_stage_2`` under ``u_slice_2``. The three gcells over capacity lie
in ``strip_stage_4`` (M2 at 583.68, 14.25 um) and ``strip_stage_5`` (M4
at 713.07, 12.54 um and 713.07, 21.09 um), each one track into the reserve
and within 2 um of its fence's east edge, where Routing the Top Level also
found the tracks over the reserve of its runs. The detailed route of the
same run ended with no DRC marker.

4. Picture
==========

The picture gives the share of capacity in use for each gcell over the
whole die, one panel a layer, the horizontal layers first. The slices are
outlined, their gcells on a layer that the abstract blocks are grey, and
the strip is the band along the bottom of each panel.

.. image:: ../doc/images/gifu_fdg_congestion.png
   :width: 100%

5. Not checked
==============

* Only the global route was mapped. The detailed routes of ``route.odb``
  were not counted against the tracks.
* The tracks in use are not split into wires, blockages and reserve,
  because the database keeps only their sum. The strap rows and columns
  above were told apart by their place in the table.
* The slice was not mapped. The script takes a level by ``DESIGN_NAME``
  but ran on the top alone.
* The picture draws every gcell 0.57 um wide, so its east column, 0.81 um
  wide in the table, ends 0.24 um short of the die's edge.
