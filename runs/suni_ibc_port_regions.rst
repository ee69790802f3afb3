suni_ibc port regions
=====================

To keep the engine ports' compare logic next to its pins, the registers of ``u_engineN.u_write``
and ``u_engineN.u_read`` (528 per engine) were put into inclusive regions of 17 x 87 um in the
band beside each engine's pins, in the macro placement hook::

    [INFO FLW-0014] engine 1 port region 2.1 56.4 19.0 143.0 um, 528 registers

The global placer then left far worse timing than without regions::

    worst slack max -533.7
    tns max -149492.3

The worst paths were no longer at the engine ports. They run from the progress counters to the
bridge's read data and through the outbound packers' state, each across chains of ten or more
``load_slew`` buffers, so cells outside the regions had been placed far from their neighbours.
The regions were taken out again before the next run, and the engine ports were left to the
placer. The record is kept because the attempt decided that.
