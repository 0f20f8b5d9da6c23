Design review findings
======================

======= ======================================================== ======== ========================================================== ==========================
Finding Failing case                                             Severity Fix                                                        Covered by
======= ======================================================== ======== ========================================================== ==========================
DR-1    A short core reset or a ``power_good`` bounce releases   high     Four-phase handshake, every fall of ``power_good`` goes    test=power, test=resets
        isolation while the regulator is removing the supply.             through ISOLATE to OFF, leaving ON aborts the load.
DR-2    A reset of one domain alone is read as a BIST start.     high     Four-phase request and acknowledge acting on a rising      test=resets, test=bist
                                                                          request, resets synchronized across domains.
DR-3    In shift mode the sequencer drives isolation, the input  high     ``test_mode`` forces ``power_request`` 1 and releases      scan shift simulation
        hold and ``power_request`` from chain data.                       isolation, hold and the tile clock gates.
DR-4    The kit's SRAM model ORs writes and reads unknown data   high     Own SRAM model with plain writes, consumers load only in   test=loads, test=bist
        after an idle cycle.                                              the cycle after a read.
DR-5    Four SRAMs in stacked pairs do not fit the 68 um spine.  high     One row of four on the spine centre line in facing pairs.  floorplan check script
DR-6    The IR split of 0.6% and 1.8% fails at the top.          high     More VDD bumps at the SRAM row, split 0.3% tile, 2.1% top. signoff ir
DR-7    Hold fails at the tile boundary with a late tile clock.  medium   Top clock tree reaches each tile early by its insertion.   flat timing
DR-8    At 32 columns the element sent with a load meets the     medium   At 32 columns the dropped window is L to L+63.             test=window
        new row 0.
DR-9    Ports stay blind for two cycles after a reset.           medium   Resets deasserted synchronously by the chip, used direct.  test=resets
DR-10   One tile scan chain of about 4,300 flops.                low      Eight chains per tile.                                     floorplan check script
R2-1    BIST started during a load broadcasts march data as the  high     BIST stays pending until the last SRAM read of the load.   test=collisions, test=bist
        matrix and nothing is flagged.
R2-2    After a ``power_good`` fall the request drops for only   high     OFF holds ``power_request`` low for 128 cycles.            test=power
        one cycle, which a regulator cannot see.
R2-3    A short core reset during BIST leaves BUSY set forever.  medium   BUSY clears when the core reports BIST not running.        test=resets, test=bist
R2-4    Back-to-back ERROR clears lose the second clear.         medium   Clears collected in a pending mask, every clear applied.   test=resets
======= ======================================================== ======== ========================================================== ==========================

Which of these tests exist and pass is recorded in the status table of the README.
