Layer reserve at global route
=============================

The detailed router of the release build (*Release build*) left 49,437
markers after its first pass, 16,105 of them shorts on M3, while M5 to M7
carried little wire. The global router had put 44% of M3's capacity to use
and 1.3% of M7's::

    Layer         Resource        Demand        Usage (%)
    M2              638335        273552           42.85%
    M3              769252        335972           43.68%
    M4              949560        197030           20.75%
    M5              905154        128806           14.23%
    M6             1012110         96905            9.57%
    M7              824540         10497            1.27%

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Short                0      1   1827     70  16105     30    392
    Recheck             22      0  10268      0   5312      0    693
    eolKeepOut           0      0   5946      0    668      0    379

The shorts lie where the pins are densest, because M3 carries the stacks down
to the M1 pins as well as the vertical wires of the global route. A side run
raised the reserve on M2 from 30% to 45% and on M3 from 15% to 35%, so that
the global route moves the longer vertical wires to M5 and M7. It started
from the release build's clock tree database, with 4 threads, and stopped
after the repair at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reserve 30% on M2, 15% on M3 (release build, 8 threads)
     - Reserve 45% on M2, 35% on M3 (side run, 4 threads)
   * - M2 / M3 demand
     - 273,552 / 335,972
     - 232,327 / 287,086
   * - M4 / M5 / M7 demand
     - 197,030 / 128,806 / 10,497
     - 232,926 / 173,372 / 15,831
   * - overflow
     - 0
     - 0
   * - wire length
     - 752,149 um
     - 756,060 um
   * - setup at SS / hold at FF before repair
     - -78.4 ps / -12.6 ps
     - -63.1 ps / -14.1 ps
   * - setup at SS / hold at FF after repair
     - +4.1 ps / +11.9 ps
     - +4.3 ps / +11.9 ps
   * - cells, SLVT share
     - 85,089, 6.2%
     - 85,080, 6.1%

The larger reserve cuts M3's demand by 15% for half a percent more wire, and
timing after the repair is unchanged. Whether it shortens detailed routing
was not measured: that takes a detailed route of its own (30 GB at 8
threads), which could not run beside the release build. The setting is not
yet in the flow.
