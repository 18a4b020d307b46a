Detailed route
==============

The first detailed route of R4 (flow of d92a5dd) took 75 minutes for its first pass on 8 threads and ended that pass with 45,387 violations. Before running it again we looked at where the global route puts its wires, and whether the global route's layer adjustments could move load off M2 and M3.

Global route layer adjustments (G1)
-----------------------------------

The markers of that first pass were mostly on M2 (15,210 end-of-line keep-outs, 5,177 shorts) and M3, and the global route of R3 had loaded the lower layers most, with the kit's uniform adjustment of 0.25::

    M2              556902        302807           54.37%
    M3              762100        430666           56.51%
    M4              583616        295417           50.62%
    M5              639012        249930           39.11%
    M6              476262        181891           38.19%
    M7              479659         93973           19.59%

We routed the clock tree database of R4 globally (no repair, 4 threads each) with two heavier adjustments on the lower layers:

======= ===================================== ==============================================================
variant adjustment M2 / M3 / M4 / M5 / M6 / M7 result
======= ===================================== ==============================================================
A       0.5 / 0.4 / 0.25 / 0.15 / 0.15 / 0.15  overflow left after 10 extra rounds, so the router took the
                                               non-default rule off a tag clock net (GRT-0273) and began
                                               another 10 rounds, where it was stopped
B       0.6 / 0.5 / 0.3 / 0.15 / 0.15 / 0.1    still in its extra rounds after 8 of them, stopped
======= ===================================== ==============================================================

Both took longer than the stock setting and neither was free of overflow when stopped, so the congestion is local rather than a shortage of lower-layer tracks overall. The global route of R4 with 0.25 was kept, and the router was given 12 threads in a script of its own, so that a router change no longer restarts global route. Pin access alone took 11 minutes in each of these runs.
