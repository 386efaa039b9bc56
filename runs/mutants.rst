Surviving mutants (mutants-1)
=============================

Sign-off's mutants check left one survivor in the engine (100) and four in the top (3, 19, 25 and 98). Each was run against the unmutated design under the same inputs to see what it changes at the ports, and the interface, the specification and the model now settle the behaviour on those inputs. The runs were ``signoff run signoff/hutt_engine.toml --only lock,design,bench,mutants`` and the same at the top.

Engine survivor 100 (``rtl/eng_dematch.sv:198``, ``state == RUN`` stuck at 1 in ``u_dematch.issue``)
    The dematch then goes on issuing fetch requests after its state machine has left RUN. A top that answers only requests never leaves part of a walk unissued when the dematch ends, so there the mutant changes no port. It shows when the top sends responses that no request asked for: the engine counts responses along its fetch walk, the walk ends early, and once the credits come back the mutant requests the rest of the walk for a candidate whose result has already left (beats 167, 168, 146 and 168 of candidate 0 in the new run). The interface now says what an unrequested response does (Engine ports). It is taken as the next beat of the walk, that candidate's residue, metric and mismatches are undefined, the dematch ends with the walk's last response, the beats not yet requested are never requested, results keep their order, and a later descriptor decodes correctly. The specification gives the walk (Candidate LLRs) and the model lists it (``fetch_walk``). The engine run ``+test=edges +then=stray`` shows it and kills the mutant. The engine now catches 30 of 30 and 20 of 20.

Top survivor 3 (``rtl/eng_decoder.sv:82``, bit 3 of ``multiple_length - 11'(WRAP_STEPS)`` stuck at 1 in ``u_engine_0.u_decoder.start_index``)
    This subtraction is 2D - 32, which gives the first trellis step only for D below 32, and its bit 3 is already 1 for D = 28 to 31. The mutant therefore changes results for A = 0 to 3 and 8 to 11 only. With the fault placed in a copy of the decoder every result at those lengths differs, and A = 4 to 7 and 12 to 15 match. The top skips every size whose length lies outside 12 to 112 (interface, Register port), and its ``+test=registers`` run checks that with lengths 0, 11 and 113 at threshold 0, so no top input reaches the mutant. It stays a survivor for that reason. The engine's own contract now covers A = 0 to 112 (interface, Descriptor, and specification, Decoding). The model checks short payloads against the plain decoder, and the engine run ``+test=lengths +then=short`` decodes 60 candidates of A = 0 to 11 at every level, which catches the same fault in an engine.

Top survivor 19 (``rtl/bd_engine_port.sv:49``, ``u_engine_port_3.fetch_req_ready`` never reset)
    In functional mode the core reset passes the synchronizer, so every core register sees at least one clock edge in reset, and at that edge ``fetch_req_ready`` loads the pop of the empty fetch queue, which is 0. The mutant shows only when ``rst_core_n`` is pulsed in test mode with no rising ``clk_core`` edge inside the pulse, while a credit return to engine 3 is in flight, and test mode is held through the next edge. Engine 3 then holds five fetch credits, and the reports of later subframes differ (a probe found 1,211 differences at the ports after such a pulse, and none with the mutant off). The interface now requires ``clk_core`` to run while ``rst_core_n`` is low, in test mode too, and leaves the state after a pulse without an edge undefined (Resets). The mutant stays a survivor because it changes outputs only on that forbidden input.

Top survivor 25 (``rtl/hutt_clock_gate.sv:10``, ``test_se`` stuck at 1 at pin SCE of ``u_regs.u_copy_clock_gate.u_cell``)
    The core settings copy then follows the settings bus at every ``clk_core`` edge instead of at the capture of the handshake. A write therefore reaches the core copy two to three core cycles early, and after ``ahb_hresetn`` falls the reset values reach it before the core has marked its copy invalid. A bank handed over in those cycles gets the new settings, or the reset values (an empty subframe), where the design gives the old ones. The interface now gives both windows (Settings crossing, Resets). From the end of a write's data phase to the fall of ``STATUS.busy`` a bank gets the old or the new settings whole, and in the first three ``clk_core`` cycles after ``ahb_hresetn`` falls it gets the old settings or the reset values. The top bench accepts either outcome wherever a handover can fall in these windows (``send_either`` in ``+test=registers`` and ``+test=resets``). A probe that swept a size-table write over 48 core cycles and a fabric reset over 24 across a handover saw the mutant take the new settings at one offset, and the bench accepted every subframe. The mutant stays a survivor, because it only moves the moment at which a settings change reaches the core, inside the window that the interface leaves free.

Top survivor 98 (``rtl/eng_decoder.sv:164``, ``issue_fire`` stuck at 1 as the condition of the ``buffer_read_address`` update)
    Yosys splits the update by bit, and this mutant sits in the multiplexer of bit 7 alone, the candidate slot. At ``correlation_start`` it keeps bit 7 instead of loading ``slot_select``, but both were loaded from the same ``slot`` at ``start`` and nothing else writes either of them before the correlation. The mutant is equivalent. All eleven top runs side by side with the unmodified design show no difference at the ports, and the same change in a copy of the engine RTL passes all twelve engine runs. The sign-off proof does not finish on a design of the top's size, so the mutant stays a survivor that no test can kill.

Sign-off on the same sources (lock, design, bench and mutants) ends SIGNOFF PARTIAL at both levels. The engine catches 30 of 30 mutants and 20 of 20 in control logic, with its twelve runs in 18 s. The top catches 27 of 30 and 19 of 20, with survivors 3, 19, 25 and 98 as above and its eleven runs unchanged.
