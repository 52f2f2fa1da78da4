# run	rtl-1.1	rtl-1.3	reason
+test=workload +cases=splice_phase	BENCH PASS	BENCH PASS	a release 1.0 test and a splice case of release 1.1, and the fix changes no output
+test=flash +cases=splice_gop	BENCH PASS	BENCH PASS	as above
+test=gop +cases=splice_order	BENCH PASS	BENCH PASS	as above
+test=scales +cases=splice_cfg_reset	BENCH PASS	BENCH PASS	as above
+test=ready +cases=splice_strobe,splice_write_start	BENCH PASS	BENCH PASS	as above, and the fix leaves the copy of KEY_AT and the count compare alone
+test=malformed +cases=splice_flagged,splice_reset_open	BENCH PASS	BENCH PASS	as above, and open_forced and the frame queue are reset in both releases
+test=overrun +cases=splice_back_to_back,splice_cancel_reset	BENCH PASS	BENCH PASS	as above, and the start inside the reset is dropped in both releases
+test=bins +cases=splice_wrap	BENCH PASS	BENCH PASS	a release 1.0 test and a splice case of release 1.1, and the fix changes no output
+test=registers +cases=splice_power_up	BENCH PASS	BENCH PASS	as above
+test=resets +cases=splice_core_reset,splice_reset_start	BENCH PASS	BENCH PASS	as above, and a start is forced only with rst_core_n high from E0 to E3 in both releases
+test=settings +cases=splice_write_window	BENCH PASS	BENCH PASS	a release 1.0 test and a splice case of release 1.1, and the fix changes no output
+test=full +cases=splice_full	BENCH PASS	BENCH PASS	as above
+test=splice_phase	BENCH PASS	BENCH PASS	the clear's edges do not depend on the reset
+test=splice_gop	BENCH PASS	BENCH PASS	no reset near a forced start
+test=splice_order	BENCH PASS	BENCH PASS	no reset near a forced start
+test=splice_cfg_reset	BENCH PASS	BENCH PASS	a register reset alone, while the fix acts only under a core reset
+test=splice_strobe	BENCH PASS	BENCH PASS	no core reset near a forced start
+test=splice_flagged	BENCH PASS	BENCH PASS	frame 0 forced after a core reset, whose start comes after the release
+test=splice_back_to_back	BENCH PASS	BENCH PASS	no core reset near a forced start
+test=splice_wrap	BENCH PASS	BENCH PASS	no core reset near a forced start
+test=splice_power_up	BENCH PASS	BENCH PASS	two-cycle core resets with no start inside them
+test=splice_core_reset	BENCH PASS	BENCH PASS	the clear and the capture keep their reset gating, so E0 to E3 drop the start in both releases
+test=splice_write_window	BENCH PASS	BENCH PASS	no core reset near a forced start
+test=splice_full	BENCH PASS	BENCH PASS	no core reset near a forced start
+test=splice_write_start	BENCH PASS	BENCH PASS	the fix leaves the copy of KEY_AT and the count compare alone
+test=splice_reset_open	BENCH PASS	BENCH PASS	open_forced and the frame queue are reset in both releases, so no frame after the reset is forced
+test=splice_cancel_reset	BENCH PASS	BENCH PASS	the cancelling write keeps ARM and the start inside the reset is dropped in both releases
+test=splice_reset_start	BENCH PASS	BENCH PASS	a start is forced only with rst_core_n high from E0 to E3, in both releases
