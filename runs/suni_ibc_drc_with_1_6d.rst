suni_ibc DRC with version 1.6d
==============================

The machine's notes asked for every ``tool:`` row to be tried again with the sign-off command's
version 1.6d. The only such row is the top's DRC item at the partitions' SRAM pins. The check ran
alone on the final layout of run make signoff from a clean build (commit 5947bf4's layout, the
configuration of acafae4), on six threads::

    signoff run signoff/suni_ibc.toml -j 6 --only drc --out ...
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (231.91, 37.55)
            in suni_ibc, (231.94, 37.55) in suni_ibc, (188.52, 79.79) in suni_ibc and 15 more
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 310 of the die's 1548 windows; --seed draws others

The markers are the same 18 as before, at the pin edge of a partition's SRAM column (x 168.3 um
in the partition's own frame). The note still names only the top's own SRAM as a black box drawn
from its LEF pins; the partitions' SRAMs inside the partition's GDS are not drawn. The row stays
open as a tool item, and the partition's own sign-off DRC, which draws those pins and passes,
stands in. The layout with the denser M7 straps (run suni_ibc partition straps) gave 8 markers of
the same kind at the same pin edges.
