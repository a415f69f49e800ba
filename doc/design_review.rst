.. ==========================================================================
.. design_review.rst -- findings of the design review
.. ==========================================================================

======================
ERLCORR design review
======================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has a failing case and the fix
now in the specification. The last column names the testbench run
(``test=NAME`` of the top-level testbench) or flow run that covers it.
Findings R17 to R20 came from a second reading of the plan, R21 from
the first routed run, and R40 to R44 from a reading of release 1.1.

1 Findings
==========

The findings are listed in the following table. Severity S is serious
(wrong data or a missed requirement), M is minor.

=====  ===  ===========================================  ==============================================  =======================
ID     Sev  Failing case                                 Fix                                             Covered by
=====  ===  ===========================================  ==============================================  =======================
R1     S    A 44-dump frame with steps of 3 and one      Pattern restarts every frame. Counts per bin    test=counts
            settling dump gives 8 high and 6 low dumps,  go in the header. D = N_L V_H - N_H V_L. Solve
            so sky leaks into every gain. A phase with   skipped when N_H or N_L is 0. Empty bins read
            no dump kept an older frame's bin.           as zero. BLANK_DUMPS limited below the step.
R2     S    Popping when the array is ready made the     Free slot counter, popping at a fill of four,   test=walsh
            Walsh latency follow the rx_clk phase.       one word per slot, flagged and counted slips.
R3     S    spi_cs_n clearing the request toggles gave   cs_n clears only the bit count and shift        test=spi, test=resets
            a second toggle and a write of zero.         register. Toggles on edges 40 and 8.
R4     S    RUN = 0 opened the memory window while the   RUN = 0 is a stop request. The window opens     test=stop
            solver and port still used the SRAMs.        on IDLE only. Earlier accesses set WINERR.
R5     S    Constant receiver levels give D = 0, so      Skip on D = 0. Keep g_i when den_i is below     test=counts, test=floor
            g = 0 becomes a fixed point.                 range. Divider result for 0 defined. Gains
                                                         reset to 1 below a floor.
R6     S    One -4.5 ns output delay also sets the       -max -4.5 and -min 0 on ctl_* and irq.          sign-off slack, r23
            hold bound, about -1.4 ns at fast.
R7     S    IR drop and current density judged at        Workload holds noise high over the solved       power, ir, current density, r23
            average power, about 10 mW under the peak.   frame and prints the peak window.
R8     M    Power words sign-extended, so 4,608 adds     Powers zero-extended.                           test=counts
            as -3,584.
R9     M    Gains scale with 2^(-e/2), so outputs        Header carries e and the counts. The            test=counts
            jumped when e stepped.                       interface gives each word's scale.
R10    M    Slip count had no legal crossing.            Overflow flag travels in the next FIFO word.    test=walsh
R11    M    Live writes of FRAME_DUMPS and WALSH_INDEX   Settings shadowed at the frame boundary.        test=counts, test=stop
            ran a frame to wrap or half-updated.         Overrun abandons the solve and flags it.
R12    M    spi_cs_n idle high would hold the SPI        In test mode every clear follows rst_n.         scan flush, r23
            scan chain clear in shift.
R13    M    Soft reset in any cycle could move out_data  Soft reset reaches the port at a nibble         test=srst_send
            inside the receiver's setup window.          boundary. The divider keeps running.
R14    M    Asynchronous rst_n during an SRAM write      SRAM-driving registers reset synchronously.     test=window, test=midway
            could move address or enable.
R15    M    10 pF is above the output pads' Liberty      Outside pins listed under macro_pin with        electrical sign-off, r23
            limit.                                       their reason.
R16    M    NCELL barely steers the size.                NCELL = 22. Trial synthesis count recorded.     first synthesis run
R17    S    After a slip the Walsh alignment can be one  Frames are marked ALIGN from a slip until       test=walsh
            sample off, yet later frames were valid.     WALSH is written, and REFILL marks every frame
            Refill slots can fall in the next frame.     that has a slot without a sample.
R18    S    rst_n released during an SPI read made the   The clk side ignores SPI requests after reset   test=resets
            rest of the read a write to 0x0A.            until it has seen spi_cs_n high.
R19    M    A skipped solve sent its own counts and e    Header words 6 and 7 carry e, N_H and N_L of    test=counts
            with the previous gains, so the scale of     the solve that produced the gains.
            the corrected data was undefined.
R20    M    A soft reset one cycle after ctl_sync rose   The soft reset starts in cycle 0 of a slot,     test=resets, every run
            made a 7.5 ns sync pulse.                    so control outputs change at slot boundaries.
R21    S    In scan shift a rising-edge chain head sees  Each clk chain starts at a falling-edge         scan flush, r23
            the tester's input change 3 ns of tree       register at the core's west edge. Its clock     scan-mode slack, r23
            later. The hold delay it needs breaks the    inverter moves up the tree to a net early       clock skew and insertion
            7.5 ns functional bound of the same path.    enough, so the heads balance with the rest.     delay, r27
R22    S    Setup at slow missed by 1.330 ns in the      Booth rows in carry-save form with a final      sign-off slack, r27
            solver's dot product and operand selects     adder stage of their own. Selects decoded one   test=workload (cycles)
            once routed (r24).                           cycle ahead into registers.
R23    M    Scan capture from rx_data into the rx_clk    Those paths get 0.30 ns of hold uncertainty     scan-mode slack, r27
            registers lost 0.225 ns of hold in routing   in the scan hold repair, the other shift
            (r24).                                       paths keep 0.10 ns.
R24    S    The frame buffer's outputs drove 105 fF      A buffer at every single-port SRAM output.      electrical sign-off, r27
            against 64 fF, and bank address pins missed  Repair with slow, typical and fast loaded.
            their typical and fast slew limits (r24).
R25    S    rx_clk's falling-edge capture registers      One inverter per falling-edge group, moved up   clocks sign-off, r27
            arrived 0.7 ns late through cloned leaf      its tree and balanced against the rising
            inverters, over the port skew limit (r24).   branch.
R26    S    The first rail above every SRAM lost half    5 um grid halo at the SRAM tops, Metal4 pairs   ir sign-off, current
            its Metal4 vias, and the west and east pads  at every row end, TopMetal2 straps carried      density, r27
            fed the core through the Metal5 stripe ends  on to the ring.
            (1.632% drop, 1.36 of the current limit).
R27    M    The array's pre-accumulators switch every    Decap in the free sites of the array and        drc sign-off, r27
            cycle and the flow placed no decap.          around the dump adder, before detailed
                                                         routing.
R28    S    Solver, sequencer and buffer cells in the    Each bank channel is an exclusive region of     sign-off slack, r27
            bank channels reached the logic above only   the cells that serve its banks. Other cells
            round a bank row, with 0.2 pF nets on the    go to the spine before legalization.
            worst setup paths (r26).
R29    S    Synthesis recoded the solver's selects and   Selects held one-hot in the RTL, the state      rtl sign-off, r27
            state one-hot under their RTL names, so      kept binary by an encoding attribute.
            1,081 registers were unproved (r26).
R30    S    The ECO stage left 293 clock trunks open,    Every trunk is destroyed and routed again       routing and LVS
            having ripped up their pin tapers with no    from new guides in the ECO stage.               sign-off, r27
            guides to route them again (r26).
R31    M    The rows between the bank block and the      Metal4 links every 19 um over those rows and    ir sign-off, current
            array drew 1.65 of the current limit on one  a Metal5 pair just below the array.             density, r27
            Metal4 link every 75.6 um (r26).
R32    S    The solver's stored gain ran through its     The floor compare is a register of its own;     sign-off slack and
            16-bit floor compare into the fill selects   every iteration end takes a second cycle        bench, r30
            of both gain arrays, about 800 loads,        (22,234 solver cycles).
            0.275 ns over at slow (r27).
R33    M    One write address drove all eight banks and  A kept copy of the write address register       electrical sign-off,
            missed their input slew limit on banks 0     for each pair of banks, which joins that        r30
            and 1 (r27).                                 pair's channel region.
R34    M    The routed ECO, which repairs hold in the    The scan hold stage takes 0.15 ns more on       scan-mode slack, r30
            functional mode only, left 76 scan enables   scan_en, and the ECO reports scan-mode hold
            of the solver at -0.148 ns (r27).            after routing.
R35    S    The ECO buffered 68 nets that were over the  Such nets are held out of repair_design, and    sign-off slack, r30
            fanout limit only by antenna diodes, which   the timing repair takes a 0.10 ns margin.
            sign-off does not count, and the routed WNS
            fell from +0.144 to -0.253 ns (r28).
R36    M    A buffer beside a far scan head made it the  A far register gets a copy of its clock         clock-tree script, r30
            latest register of clk (skew 0.616 ns), and  driver from the same net; constant nets are
            a gate of two tie cells drove 17 loads at    split into groups of eight behind buffers.
            3.4 ns of slew (r28).
R37    M    The router narrows every trunk wire at each  The final stage widens each stub that leaves    clock-tree script, r34
            pin, and 422 Metal2 stubs left the pins'     its cell wherever the rule's spacing, or the
            cells (r31).                                 layer's for that width, is free around it.
R38    M    The IR solver links each cell's supply pin   Each cell's own current is also judged at its   current-density
            shapes to one node at 1 mOhm, so rail        narrowest Metal1 supply shape; the solver's     script, r34
            current crossed a register's 0.23 um finger  figure stays open as a tool item.
            at 1.058 of the derated limit (r30).
R39    S    The same links bridge the rail under every   The script solves the solver's network with     current-density cases
            cell, so the rail current there was missing  the links removed, each cell's current drawn    in CI, current-density
            and no figure measured the Metal1 rails. A   at its pin's nodes, and judges each Metal1      script, r35
            rail under three cells, fed at one end,      rail by the current across it. Worst rail
            reads 0.002 of the limit through the links   0.496, wire 0.676, via 0.298, finger 0.576;
            where two and a half cells' current gives    the tool row of R38 is withdrawn.
            0.592 (r34's findings, hand case).
R40    S    After a slip, a WALSH write 10,000 cycles    The sequencer records STATUS.ALIGN over the     test=walsh, its last
            into the next frame cleared STATUS.ALIGN     whole frame, cleared at each frame start like   sequence
            before the frame's last dump, so that frame  SLIP and REFILL, and the frame's ALIGN is its
            read valid although its first samples were   OR.
            demodulated before the realignment.
R41    M    The hand-off SPEF and Liberty of every       Each corner's SPEF is sign-off's own for that   make views
            corner came from one nominal extraction, so  corner, and each Liberty model is written from
            the slow model was faster and the fast       it in a session of its own.
            model slower than the signed-off chip.
R42    M    The rx_data crossing entry had no to and no  The entry is held to func mode and              crossings (placed)  
            modes, so an unsynchronized use of a         u_scan_head_*, and the bound to the 14 pins
            receiver pin in the clk domain would pass,   that the stitch joins to rx_data[7:0].
            and the rx_data bound reached every SCD
            pin.
R43    M    The skew check read the kit's newer          The clock-tree script reads the platform's      clock-tree script
            standard-cell Liberty, while synthesis, the  Liberty.
            flow and sign-off read the platform's.
R44    S    The grid carries supply straps on Metal4,    None in the layout: the straps are listed as a  floorplan check, r37
            where the requirement allows only Metal5     miss in signoff/pending, and the floorplan
            and the top metals, and no document listed   check holds the supply to the listed layers.
            the deviation.
R45    M    Placement estimates read the hold of the     The global-routing stage gives each register    ECO stage, r43
            shadow registers behind the clock gates up   the hold gap between the global routes and
            to 0.28 ns better than extraction, so the    the estimates as extra uncertainty for its
            ECO met 726 endpoints under its margin and   hold repair and repairs setup once more; the
            its routing did not end around 592 delay     ECO repairs only registers under 0.05 ns.
            cells (r41).
R46    M    Scan-mode hold is repaired before routing    The ECO runs a second time with the scan        sign-off slack, r46
            only, and after routing the scan enable      constraints.
            reached 13 endpoints 0.057 ns inside their
            hold window at the fast corner (r43).
R47    M    The ECO's far-sink copies put 12 copies on   A stage merges copies within 150 um into one    sign-off electrical
            one net of the falling-edge rx_clk tree      of up to eight registers, removes a driver      and clock-tree script,
            (fanout 14) and left one driver with no      without loads and gives a net that drives       r46
            load (r43).                                  only repeaters the trunk rule.
R48    S    The clock-copy stage rerouted only the nets  The stage reroutes every net with the trunk     routing and
            that it changed, and the router left 343     rule from new guides, as the ECO does (R30).    parasitics sign-off,
            clock trunks open around their pin tapers                                                    r46
            (r45).
R49    M    The scan pass put a 0.84 ns delay cell on    The scan pass holds every net from the          sign-off slack, r46
            rx_data[7]'s pad net for the capture         rx_data[7:0] pads to a chain head, so that the
            registers' hold, and the same net feeds the  hold repair delays the capture branches only.
            head of the spi_sclk chain, whose bound in
            operation then missed by 0.219 ns (r45).
R50    M    The bound from all 24 receiver pins to       Each of rx_data[7:0] is bounded to its own      crossings sign-off,
            every chain head reached the rx_clk chain's  heads only.                                     r46 at c8aee2c
            head, a capture register of rx_data[10],
            and the crossing check read that pin's
            capture path as asynchronous (r43, r46).
=====  ===  ===========================================  ==============================================  =======================
