Top floorplan from the first synthesis
======================================

The top's floorplan is computed from the area of its units after scan replacement, the tile's abstract and the
SRAM's size. The four tiles sit at R0 in one row, in the order of the ADC bus from west to east. Each SRAM is
mirrored (MX) below the tile whose echo and decisions it captures, so that its pins face the capture logic above
it. Macros get a 10 um halo, and the rows under macros and halos are cut, which also keeps cells out of the
20.16 um channels.

The floorplan script reported::

    Cell area: west 103805, north 511441, south 97442 um2
    Tiles from west to east: u_tile0 u_tile1 u_tile2 u_tile3
    Outline: west zone 150.24, east zone 150.24, south band 170.10, north band 185.22, die 5698.56 x 1787.94 um

=============================== ============================= =========================
Part                            Holds                         Size
=============================== ============================= =========================
north band                      deskew, MSE, configuration    185.22 um (511,000 um2 at 52%)
south band                      SRAMs, capture, PCS registers 170.10 um (SRAM, halos, 30 um of rows)
west zone                       APB, reset synchronisers,     150.24 um (the logic needs 111 um)
                                ADC input register
east zone                       ADC output register           150.24 um (the zone minimum)
channels                        ADC and scan hops             20.16 um
die                                                           5,698.56 x 1,787.94 um (3.2 to 1)
=============================== ============================= =========================

Global placement then measured a utilization of 0.36 (standard-cell area over the core less macros and halos),
against the planned 0.52. The zones and the south band are set by fixed sizes rather than by their logic: the
east zone holds only the 128 registers of the ADC bus, and the south band needs the SRAM's 119 um with its halos
and a few rows above its pins for the read register. Only the north band follows its own logic. Reaching 52%
would take zones narrower than 150 um, which the plan does not allow, so the check of the top's utilization
fails and stays open.

The first power grid had Metal5 straps in the core grid as well as over the SRAMs. pdngen could not connect the
Metal1 rails of the east zone with them::

    [WARNING PDN-0178] Remaining channel (5629.4400, 1250.9600) - (5769.6000, 1266.5200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The core grid now has Metal1 rails, TopMetal1 and TopMetal2, and Metal5 runs over the SRAMs only, where it
crosses their Metal4 supply pins. check_power_grid finds every shape connected on VDD and VSS. A core Metal5
grid at another pitch and offset was not tried.
