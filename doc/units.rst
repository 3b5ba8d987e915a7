Unit boundaries
===============

This section fixes the signals between the units of ``bogor_mds``. Every
signal is in the ``clk`` domain unless its unit says otherwise. ``reset`` is
the synchronized core reset, active high. ``flush`` is ``commit_flush`` taken
straight from its port. ``bist_block`` is high while BIST runs and from then
until the next core reset; a unit that sees it drives every valid and ready
output register low and ignores its functional inputs. Stage names follow the
interface: A is the cycle in which dispatch accepts a group, L1 to L3 the
lookup, predict and insert cycles after it, and S0 to S5 the store and load
pipeline.

Payload word
------------

Each held load has one 64-bit payload word in its bank's payload macro,
written at the insert and read in S2.

=========  ====================================================
Bits       Field
=========  ====================================================
1:0        load size
2          load signed
11:3       predictor index
27:12      predictor tag
34:28      predicted distance
36:35      predictor confidence
63:37      zero
=========  ====================================================

dispatch
--------

==================================  =====  ==============================================================
Signal                              Dir    Meaning
==================================  =====  ==============================================================
``dispatch_*``, ``commit_*``        port   The dispatch and commit ports of the interface
``lookup_k_valid``, ``_pc``         out    L1: load slot k's PC from the input register (k = 0, 1)
``predict_k_hit``                   in     L3: confident, enabled entry with a non-zero distance
``predict_k_distance``              in     L3: [6:0]
``predict_k_entry``                 in     L3: [26:0] index, tag, confidence as in the payload word
``force_hold``                      in     Hold ``dispatch_ready`` low in the next cycle
``sweep_busy``                      in     The predictor sweep runs
``broadcast_even_valid``, ``_tag``  in     S1 broadcast, even lane (bank 0 copy)
``broadcast_odd_valid``, ``_tag``   in     S1 broadcast, odd lane
``insert_k_valid``                  out    L3: insert a held load into queue bank k
``insert_k_sq_tag``                 out    [7:0]
``insert_k_lq_index``               out    [6:0]
``insert_k_ready``                  out    The store's data has arrived (ready bit or same-cycle broadcast)
``insert_k_payload``                out    [63:0] payload word
``bank_k_free``                     in     [5:0] free slots of queue bank k, registered
==================================  =====  ==============================================================

The 128-bit ready vector, the SQ head and tail and the dispatch status outputs
live here. ``predict_k_entry`` packs the index in bits 8:0, the tag in bits
24:9 and the confidence in bits 26:25. ``bank_k_free`` in cycle X must count
every insert made in cycle X-3 or earlier. Dispatch counts its own inserts for
two more cycles, so the count may lag by up to two cycles, and a load for bank
k is accepted only when the count exceeds the loads still in flight to it.
``insert_k_valid`` is not gated by ``flush``, to keep the commit port off that
path; the queue bank drops an insert in a flush cycle.

predictor
---------

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``lookup_k_*``                    in     From dispatch
``predict_k_*``                   out    To dispatch
``train_*``                       port   The training port
``retrain_k_valid``               in     From verify lane k, registered
``retrain_k_entry``               in     [31:0] index 8:0, tag 24:9, distance 31:25
``predict_enable``                in     Configuration
``train_wait``                    in     [3:0] configuration
``force_hold``, ``sweep_busy``    out    To dispatch
``trained``, ``retrain_dropped``  out    Counter pulses; ``retrain_dropped`` [1:0] is a count
BIST bus                          in     See mbist; ``bist_error[3:0]`` out
================================  =====  ==============================================================

Four ``predictor_ram`` wrappers, banks 0 and 1 for slot 0 and banks 2 and 3 for
slot 1.

queue_bank
----------

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``insert_*``                      in     From dispatch, for this bank
``free_slots``                    out    [5:0] registered
``broadcast_even_*``, ``_odd_*``  in     This bank's wake-up copy of the S1 broadcast (``wake_q_*``)
``grant_valid``                   out    S2: the grant register
``grant_lq_index``                out    S2: [6:0] muxed from the granted slot
``grant_sq_tag``                  out    S2: [7:0] muxed from the granted slot
``grant_payload``                 out    S3: [63:0] payload macro read data
``cancel_valid``                  in     S5: the east-edge register of cancel for the grant of S1
================================  =====  ==============================================================

The grant register is loaded at the end of S1, so grant N's cancel arrives in
cycle N+4. A granted slot stays allocated until then: a cancel makes it
eligible again, no cancel frees it.

store_buffer
------------

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``store_*``                       port   The store pipes
``broadcast_q_even_*``            out    S1: valid, tag [7:0]; one register copy for each queue bank q
``broadcast_q_odd_*``             out    S1: likewise; the copies carry a keep attribute
``wake_q_even_*``, ``_odd_*``     out    S1: the same broadcast, one more copy for each queue bank q that
                                         feeds only that bank's wake-up compares
``read_q_valid``, ``read_q_tag``  in     S2: queue copy q reads the word of tag [7:0]
                                         (the queue bank's ``grant_valid`` and ``grant_sq_tag``)
``read_q_data``                   out    S3: [63:0]
``read_q_address``                out    S3: [47:0]
``read_q_mask``                   out    S3: [7:0]
``read_q_stored_tag``             out    S3: [7:0]
``read_q_collision``              out    S3: the word was also written on the read edge
``store_held``                    out    Pulse for the counter
BIST bus                          in     ``bist_error[7:0]`` out, macros 6 to 13 in order
================================  =====  ==============================================================

Eight ``regfile_ram`` wrappers: data and address, even and odd, for each queue
bank copy. The address macro word is address [47:0], mask [55:48] and tag
[63:56].

forward_lane
------------

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``slot_valid``, ``_lq_index``,    in     S2: the queue bank's ``grant_*``
``slot_sq_tag``
``grant_valid``, ``_lq_index``    out    S3: the east-edge grant register, to ``grant_k_*``
``slot_payload``                  in     S3: the queue bank's ``grant_payload``
``read_*``                        in     S3: from store_buffer
``cancel``                        in     S4: the port ``cancel_k``
``cancel_valid``                  out    S5: to the queue bank
``forward_*``                     out    S5: to ``forward_k_*``
``lane_forwarded``                out    S5: the forward register is valid
``lane_lq_index``                 out    S5: [6:0]
``lane_address``                  out    S5: [47:0] store address
``lane_mask``                     out    S5: [7:0]
``lane_size``                     out    S5: [1:0]
``lane_entry``                    out    S5: [31:0] as ``retrain_k_entry``
``cancelled``                     out    Pulse for the counter
================================  =====  ==============================================================

verify_lane
-----------

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``lane_*``                        in     S5: from the forward lane
``verify_valid``, ``_address``    in     S5: from ``verify_k_*``
``replay_valid``, ``_lq_index``   out    S6: to ``replay_k_*``
``retrain_enable``                in     Configuration
``retrain_valid``, ``_entry``     out    S6: to the predictor, the lane entry of the replayed load
================================  =====  ==============================================================

mbist and the macro wrappers
----------------------------

The sequencer drives one bus to all 14 wrappers.

================================  =====  ==============================================================
Signal                            Dir    Meaning
================================  =====  ==============================================================
``bist_mode``                     out    The wrappers give the macro ports to BIST
``bist_write``                    out    Write the background to ``bist_address``
``bist_read``                     out    Read ``bist_address`` and expect the background
``bist_address``                  out    [7:0]; a 64-word macro ignores operations at 64 and above
``bist_value``                    out    Background: every data bit equals this bit
``bist_error``                    in     From each wrapper, two cycles after the failing read
================================  =====  ==============================================================

``predictor_ram`` wraps ``fakeram7_256x32`` (``ce``, ``write_enable``,
``address`` [7:0], ``write_data`` [31:0], ``read_data`` [31:0], read data in the
cycle after the read). ``regfile_ram`` wraps ``fakeregfile_64x64``
(``write_enable``, ``write_address`` [5:0], ``write_data`` [63:0],
``read_enable``, ``read_address`` [5:0], ``read_data`` [63:0], ``wmask_in``
tied high, both macro clocks on ``clk``).

The mbist unit also holds the result registers and the start and done
handshakes with the TAP. It is reset by ``trst_n`` through a reset
synchronizer in ``clk``.

Clock and reset wrappers
------------------------

``clock_gate`` (``clock``, ``enable``, ``test_enable``, ``reset``,
``gated_clock``) wraps ``ICGx1_ASAP7_75t_R``; its enable is ``enable | reset``
and its test enable is ``scan_enable``. ``synchronizer`` is two flops,
``reset_synchronizer`` two flops whose output ``test_mode`` replaces with the raw
reset. The synchronizer has no reset, so each receiving side loads its own
"last seen" register from the synchronizer output while it is in reset.

register_ring
-------------

The ring nodes and the ring side of both handshakes run on ``ring_clk``. The
counters and the ``clk`` copy of the configuration run on ``clk``. Capture and
update each use a request level that is held until the acknowledge level comes
back, with both levels crossing through a ``synchronizer``. In a core reset
the ``clk`` side lowers its acknowledge only with the request and takes
nothing. A request that arrives in reset waits for the core, and one that was
acknowledged before the reset is not taken again. The counters count ``forward_k_valid``, ``replay_k_valid``, the
lanes' ``cancelled`` pulses, ``store_held``, ``trained`` and
``retrain_dropped`` (0, 1 or 2 retrainings dropped in the cycle).

tap and mbist
-------------

The TAP is the only logic on ``tck`` and the only logic with an asynchronous
reset. On the falling edge of ``tck`` in Update-DR of BIST_CONTROL with 1 it
raises ``start_request`` for one ``tck`` period, synchronizes
``done`` into ``tck`` with two flops of its own, and captures the rest of the
status when the synchronized ``done`` is high. Right after a start it ignores a
``done`` left from the previous run. The mbist unit synchronizes
``start_request`` into ``clk`` and starts a run on its rising edge. Its ``has_run`` flag, which keeps ``bist_block``
high after a run, is set at the start and cleared by a core reset while no run
is active. ``trst_n`` must therefore be low no later than ``rst_n`` at power-up.
