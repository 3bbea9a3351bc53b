# Formal check of ring_window

`make formal` proves by k-induction (SymbiYosys with Yices, depth 5) that whenever `settled` is high the four outputs of `ring_window` and their copies registered one cycle earlier, as the ring manager registers its host decision, equal the 64-bit comparisons that they replace, with `ack_rewinds` compared only where `ack_forward` is true, and that `settled` is high exactly when `changed` was low in the three previous cycles. The inputs are assumed to change only at a clock edge that follows a cycle with `changed` high, and to obey acked <= read <= read_high and read_high - acked <= 2^25 whenever they have held for three cycles, while the host offsets `ack_pending` and `resend_pending` may take any value. That the ring manager raises `changed` for every write of these inputs is not proved here, and is instead checked in simulation by `ring_manager.sv` in the buffer and top-level testbenches.

The proof fails, as it should, when `settled` is formed from two cycles of `changed` instead of three: first on the `settled` equivalence, and with the reference also shortened to two cycles, on the registered copy of `resend_inside`.
