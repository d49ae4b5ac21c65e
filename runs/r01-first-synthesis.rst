First synthesis: cell count and the number of lanes
===================================================

Commit 64decad, synthesis at the slow corner with the flow's settings
(``make synth``), once with ``LANES=2`` and once with ``LANES=1``. The count per
unit comes from a second build of the same commit that keeps the module
boundaries (``set_keep_hierarchy -all``), so its total differs slightly from the
flat build.

=====================  ===========  ===========
figure                 LANES = 2    LANES = 1
=====================  ===========  ===========
cells                  193,441      97,432
registers              50,653       25,908
area incl. memories    62,681 um2   32,044 um2
memories               36           19
estimated clock miss   56 ps        53 ps
=====================  ===========  ===========

Cells per unit at ``LANES = 1`` (kept boundaries, 96,714 in all):

=======================  =======  =====
unit                     cells    flops
=======================  =======  =====
transform                56,325   14,517
updater and excess       15,053   2,624
peak search              7,421    1,398
merge                    4,902    2,198
reserved-tone list       4,205    2,642
kernel unit (shared)     2,158    384
list build               1,899    554
ring node                624      219
crossings (three)        1,297    529
map unit, packer, other  2,830    843
=======================  =======  =====

The requirements estimate a lane at about 40,000 cells and the block at about
85,000. A lane is in fact about 94,000 cells. The transform alone is 56,000,
because its ten complex multipliers (three real products each) take about
28,000 and its delay lines under 128 samples are 8,128 flops. The two-lane
block would be 193,000 cells, which is above the 170,000-cell ceiling of the
limits and above what the sign-off command handles on this machine (about
110,000 cells in one level).

Decision: ``LANES`` is set to 1, which is inside the accepted range and comes
nearest the planned 85,000 cells. The planned size is corrected to about
97,000 synthesized cells and 19 memories; nothing was padded or cut. Before
the decision, the transform's complex products were changed from four real
multiplications to three and the updater's final scaling was shared over four
cycles, which saved about 6,000 cells a lane without changing any result.
