run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r02,2026-12-25,2b10ab5,hist_tile,place,-0.72,-11.4,,,,,r02_tile_placed_read_sum.rst
r02,2026-12-25,2b10ab5,hist_tile,cts,-0.455,-7.68,0.046,,,,r02_tile_placed_read_sum.rst
r02,2026-12-25,2b10ab5,hist_tile,global_route,-0.802,-20.9,0.030,0,,305672,r02_tile_placed_read_sum.rst
r02,2026-12-25,2b10ab5,hist_tile,detailed_route,,,,0,0,,r02_tile_placed_read_sum.rst
r05,2026-12-25,bd18d4f,hist_tile,place,0.326,0,,,,,r05_tile_signoff.rst
r05,2026-12-25,bd18d4f,hist_tile,cts,0.283,0,0.066,,,,r05_tile_signoff.rst
r05,2026-12-25,bd18d4f,hist_tile,global_route,0.019,,,0,,,r05_tile_signoff.rst
r05,2026-12-25,bd18d4f,hist_tile,signoff run 1 (earlier grid),-0.192,-0.192,0.002,0,1 short,306267,r05_tile_signoff.rst
r05,2026-12-25,bd18d4f,hist_tile,signoff run 3,0.102,0,0.026,0,0,329060,r05_tile_signoff.rst
r06,2026-12-25,bd18d4f,moorhen_hist,place,0.356,0,,,,,r06_top_placed.rst
r06,2026-12-25,bd18d4f,moorhen_hist,cts,0.070,0,0.080,,,,r06_top_placed.rst
r06b,2026-12-25,a15a314,moorhen_hist,place,0.410,0,,,,,r06_top_placed.rst
r06b,2026-12-25,a15a314,moorhen_hist,cts,0.118,0,0.077,,,,r06_top_placed.rst
r07,2026-12-25,bd18d4f,hist_tile,signoff --record,0.102,0,0.026,0,0,329060,r05_tile_signoff.rst
r08,2026-12-25,b8fdcf6,moorhen_hist,global_route (stopped),,,,463 gcells,,,r08_top_global_route.rst
r09,2026-12-25,8180147,moorhen_hist,global_route,-0.149,-0.254,0.060,0,,,r09_top_global_route.rst
r09,2026-12-25,8180147,moorhen_hist,detailed_route (stopped),,,,0,2,,r09_top_global_route.rst
r10a,2026-12-25,942fdc0,moorhen_hist,signoff --only (no drc),-0.089,-0.199,0.023,0,0,200081,r10_top_routed.rst
r10b,2026-12-25,5595c37,moorhen_hist,global_route,0.130,0,,0,,,r10_top_routed.rst
r10b,2026-12-25,5595c37,moorhen_hist,signoff --only timing,-0.255,-0.330,0.020,0,0,,r10_top_routed.rst
r11,2026-12-25,7f0a62f,moorhen_hist,cts,0.30,0,0.08,,,,r11_top_signoff.rst
r11,2026-12-25,7f0a62f,moorhen_hist,signoff --record,0.000178,0,0.023,0,0,203338,r11_top_signoff.rst
r11,2026-12-25,7f0a62f,moorhen_hist,flat timing (own),-0.012,-0.014,0.019,,,,r11_top_signoff.rst
r12,2026-12-25,99738cf,moorhen_hist,signoff --only timing,0.297,0,0.035,0,,,r12_tile_views.rst
r12,2026-12-25,99738cf,moorhen_hist,flat timing (own),0.097,0,-0.150,,,,r12_tile_views.rst
r13,2026-12-25,5fe45a1,moorhen_hist,cts,0.22,0,0.08,,,,r13_top_signoff.rst
r13,2026-12-25,5fe45a1,moorhen_hist,global_route,0.434,0,0.060,0,,,r13_top_signoff.rst
r13,2026-12-25,5fe45a1,moorhen_hist,signoff --record,0.120,0,0.050,0,0,205129,r13_top_signoff.rst
r13,2026-12-25,e2a4921,moorhen_hist,flat timing (own),0.097,0,0.025,,,,r13_top_signoff.rst
r14,2026-12-25,f91268d,hist_tile,signoff --record,0.094,0,0.023,0,0,328904,r14_calibrated_rc.rst
r14,2026-12-25,f91268d,hist_tile,rc correlation (own),,,,,,,r14_calibrated_rc.rst
r14,2026-12-25,f91268d,moorhen_hist,signoff --only timing,-0.491,,0.065,0,,,r14_calibrated_rc.rst
r15,2026-12-25,f91268d,moorhen_hist,cts,0.23,0,0.08,,,,r15_top_signoff.rst
r15,2026-12-25,f91268d,moorhen_hist,global_route,0.474,0,0.060,0,,,r15_top_signoff.rst
r15,2026-12-25,f91268d,moorhen_hist,signoff --record,0.123,0,0.037,0,0,199862,r15_top_signoff.rst
r15,2026-12-25,f91268d,moorhen_hist,flat timing (own),0.091,0,0.022,,,,r15_top_signoff.rst
r16,2026-12-25,f05b3a3,hist_tile,global_route,0.003,0,,,,,r16_eco_incremental.rst
r16,2026-12-25,b33a908,hist_tile,eco check (own),-0.120,-0.74,0.015,,0,,r16_eco_incremental.rst
r16,2026-12-25,b33a908,hist_tile,eco (own),0.012,0,0.028,,0,,r16_eco_incremental.rst
r17,2026-12-25,f05b3a3,hist_tile,margins (own),0.151,0,0.037,,,,r17_one_setup.rst
r17,2026-12-25,f05b3a3,moorhen_hist,global_route,,,,6,,,r17_one_setup.rst
r17,2026-12-25,8557780,moorhen_hist,signoff --only timing,-2.025,-4.06,0.050,0,,,r17_one_setup.rst
r18,2026-12-25,973fada,hist_tile,eco check (own),0.085,0,0.050,,,,r18_clean_signoff.rst
r18,2026-12-25,973fada,hist_tile,signoff,0.092,0,0.051,0,0,328506,r18_clean_signoff.rst
r18,2026-12-25,973fada,moorhen_hist,eco (own),0.079,0,0.052,,0,,r18_clean_signoff.rst
r18,2026-12-25,973fada,moorhen_hist,signoff --record,0.080,0,0.061,0,0,211310,r18_clean_signoff.rst
r18,2026-12-25,973fada,moorhen_hist,flat timing (own),0.079,0,0.054,,,,r18_clean_signoff.rst
r18,2026-12-25,973fada,hist_tile,margins (own),0.085,0,0.043,,,,r18_clean_signoff.rst
r18,2026-12-25,973fada,moorhen_hist,margins (own),-0.282,,0.050,,,,r18_clean_signoff.rst
r19,2026-12-25,973fada,hist_tile,signoff --release,0.092,0,0.051,0,0,328506,r19_release.rst
r19,2026-12-25,973fada,moorhen_hist,signoff --release,0.080,0,0.061,0,0,211310,r19_release.rst
r20,2026-12-25,3d3b858,moorhen_hist,margins (own),0.619,0,,,,,r20_top_margin.rst
r20,2026-12-25,3d3b858,moorhen_hist,signoff --only timing,0.361,0,0.062,,,,r20_top_margin.rst
r21m,2026-12-25,8df93ac,moorhen_hist,signoff --only bench and mutants,,,,,,,r21_mutants.rst
r23m,2026-12-25,bd280c0,hist_tile,signoff --only bench and mutants,,,,,,,r23_tile_mutants.rst
r21,2026-12-25,40e4fca,hist_tile,signoff,0.114,0,0.055,0,0,328704,r22_clean_signoff.rst
r21,2026-12-25,40e4fca,moorhen_hist,signoff,0.224,0,0.052,0,0,211775,r22_clean_signoff.rst
r22,2026-12-25,12d26f0,hist_tile,signoff,0.114,0,0.055,0,0,328704,r22_clean_signoff.rst
r22,2026-12-25,12d26f0,moorhen_hist,signoff,0.224,0,0.052,0,0,211775,r22_clean_signoff.rst
r22,2026-12-25,12d26f0,moorhen_hist,margins (own),0.216,0,0.036,,,,r22_clean_signoff.rst
r24,2026-12-26,4294553,hist_tile,signoff --release,0.114,0,0.055,0,0,328704,r24_release.rst
r24,2026-12-26,4294553,moorhen_hist,signoff --release,0.224,0,0.052,0,0,211775,r24_release.rst
r25,2026-12-26,2eab3ba,moorhen_hist,global route (trial),0.72,,0.06,,0,,r25_channel_tracks.rst
r26,2026-12-26,2eab3ba,moorhen_hist,global route (trial),0.77,,0.06,,0,,r25_channel_tracks.rst
r27,2026-12-26,2eab3ba,moorhen_hist,global route (trial),-0.17,,0.06,,0,,r25_channel_tracks.rst
r28,2026-12-26,683954b,moorhen_hist,signoff --only (trial),-0.611,,0.061,,0,218170,r25_channel_tracks.rst
r29,2026-12-26,683954b,hist_tile,signoff,0.131,0,0.048,0,0,328662,r29_clean_signoff.rst
r29,2026-12-26,683954b,moorhen_hist,signoff --record,0.313,0,0.068,0,0,219540,r29_clean_signoff.rst
r29,2026-12-26,683954b,hist_tile,margins (own),0.126,0,0.036,,,,r29_clean_signoff.rst
r29,2026-12-26,683954b,moorhen_hist,margins (own),0.306,0,0.071,,,,r29_clean_signoff.rst
r30,2026-12-26,683954b,moorhen_hist,global route (trial),0.43,,0.06,,0,,r25_channel_tracks.rst
r31,2026-12-26,bcc2b20,hist_tile,signoff (trial),0.081,0,0.056,0,0,329030,r31_trials.rst
r31,2026-12-26,f062f0a,moorhen_hist,global route (trial a),0.75,,0.06,,0,,r31_trials.rst
r31,2026-12-26,f062f0a,moorhen_hist,global route (trial b),0.76,,0.06,,0,,r31_trials.rst
r32,2026-12-26,8c4cca2,moorhen_hist,global route (trial),0.66,,0.05,,0,,r31_trials.rst
r33,2026-12-26,8ae39c9,moorhen_hist,global route (trial),0.66,,0.05,,0,,r31_trials.rst
r35,2026-12-26,5ccbd35,moorhen_hist,global route (trial),0.67,,0.06,,0,,r31_trials.rst
r34,2026-12-26,8ae39c9,hist_tile,signoff,0.057,0,0.053,0,0,329012,r34_clean_signoff.rst
r34,2026-12-26,8ae39c9,moorhen_hist,signoff --record,0.461,0,0.062,0,0,218314,r34_clean_signoff.rst
r34,2026-12-26,8ae39c9,hist_tile,margins (own),0.052,0,0.042,,,,r34_clean_signoff.rst
r34,2026-12-26,8ae39c9,moorhen_hist,margins (own),0.453,0,0.065,,,,r34_clean_signoff.rst
r37a,2026-12-26,ff6bebc,moorhen_hist,global route (trial; stopped in detailed route),0.67,,0.06,,,,r37_antenna_rule.rst
r38,2026-12-26,ff6bebc,moorhen_hist,placement (trial; stopped in global route),,,,,,,r37_antenna_rule.rst
r37,2026-12-26,9bdc865,moorhen_hist,eco (trial),0.511,0,0.067,,0,,r37_antenna_rule.rst
r36,2026-12-26,9bdc865,hist_tile,signoff,0.057,0,0.053,0,0,329012,r36_clean_signoff.rst
r36,2026-12-26,9bdc865,moorhen_hist,signoff,0.515,0,0.053,0,0,218336,r36_clean_signoff.rst
r36,2026-12-26,9bdc865,hist_tile,margins (own),0.052,0,0.042,,,,r36_clean_signoff.rst
r36,2026-12-26,9bdc865,moorhen_hist,margins (own),0.511,0,0.067,,,,r36_clean_signoff.rst
r39,2026-12-26,7c0d63e,hist_tile,signoff --release,0.057,0,0.053,0,0,329012,r39_release.rst
r39,2026-12-26,7c0d63e,moorhen_hist,signoff --release,0.515,0,0.053,0,0,218336,r39_release.rst
r40,2026-12-26,02489e5,hist_tile,signoff,0.057,0,0.053,0,0,329012,r40_rebuild.rst
r40,2026-12-26,02489e5,moorhen_hist,signoff,0.515,0,0.053,0,0,218336,r40_rebuild.rst
r41,2026-12-26,a6deadb,hist_tile,signoff,0.057,0,0.053,0,0,329012,r41_clean_signoff.rst
r41,2026-12-26,a6deadb,moorhen_hist,signoff,0.515,0,0.053,0,0,218336,r41_clean_signoff.rst
r41,2026-12-26,a6deadb,hist_tile,margins (own),0.052,0,0.042,,,,r41_clean_signoff.rst
r41,2026-12-26,a6deadb,moorhen_hist,margins (own),0.511,0,0.067,,,,r41_clean_signoff.rst
r42,2026-12-26,a6deadb,hist_tile,signoff --release,0.057,0,0.053,0,0,329012,r42_release.rst
r42,2026-12-26,a6deadb,moorhen_hist,signoff --release,0.515,0,0.053,0,0,218336,r42_release.rst
r43,2026-12-26,38191ff,hist_tile,fingerprints,,,,,,,r43_rebuild.rst
r43,2026-12-26,38191ff,moorhen_hist,fingerprints,,,,,,,r43_rebuild.rst
r44,2026-12-26,3e284d6,moorhen_hist,global route (trial; usage-aware estimate),0.72,,0.06,0,,,r44_usage_rc.rst
r44,2026-12-26,3e284d6,moorhen_hist,eco (trial),0.570,0,0.062,,0,,r44_usage_rc.rst
r45,2026-12-26,3e284d6,hist_tile,signoff,0.057,0,0.053,0,0,329012,r45_clean_signoff.rst
r45,2026-12-26,3e284d6,moorhen_hist,signoff,0.574,0,0.050,0,0,218352,r45_clean_signoff.rst
r45,2026-12-26,3e284d6,hist_tile,margins (own),0.052,0,0.042,,,,r45_clean_signoff.rst
r45,2026-12-26,3e284d6,moorhen_hist,margins (own),0.570,0,0.062,,,,r45_clean_signoff.rst
r46,2026-12-26,3e284d6,hist_tile,signoff --release,0.057,0,0.053,0,0,329012,r46_release.rst
r46,2026-12-26,3e284d6,moorhen_hist,signoff --release,0.574,0,0.050,0,0,218352,r46_release.rst
r47,2026-12-26,759bc31,hist_tile,signoff,0.057,0,0.053,0,0,329012,r47_rebuild.rst
r47,2026-12-26,759bc31,moorhen_hist,signoff,0.518,0,0.057,0,0,217940,r47_rebuild.rst
r48,2026-12-26,52d79dd,moorhen_hist,fingerprints (as r47),,,,,,,r47_rebuild.rst
r49,2026-12-27,2989533,hist_tile,signoff,0.081,0,0.056,0,0,329030,r47_rebuild.rst
r50,2026-12-27,2989533,moorhen_hist,fingerprints (as r49),,,,,,,r47_rebuild.rst
r49,2026-12-27,2989533,moorhen_hist,signoff,0.592,0,0.038,0,0,216360,r47_rebuild.rst
r52,2026-12-27,8e12055,moorhen_hist,RTL probes of the read time and reset rules,,,,,,,r52_port_rules.rst
r51,2026-12-27,8e12055,hist_tile,signoff,0.081,0,0.056,0,0,329032,r51_clean_signoff.rst
r51,2026-12-27,8e12055,moorhen_hist,signoff,0.592,0,0.038,0,0,216362,r51_clean_signoff.rst
r53,2026-12-27,c8a3f0f,moorhen_hist,fingerprints (as r51),,,,,,,r51_clean_signoff.rst
r54,2026-12-27,c8a3f0f,hist_tile,final (trial: setup margin 0.45 ns at global routing),0.336,0,0.040,0,0,,r54_tile_margin.rst
r55,2026-12-27,3ed7634,hist_tile,signoff,0.337,0,0.053,0,0,331006,r55_clean_signoff.rst
r55,2026-12-27,3ed7634,moorhen_hist,signoff,0.599,0,0.061,0,0,216155,r55_clean_signoff.rst
r56,2026-12-27,490af40,moorhen_hist,bench (RTL: clean passes 11 of 11; read channel fault fails 4),,,,,,,r56_read_return.rst
r57,2026-12-27,490af40,hist_tile,signoff,0.337,0,0.053,0,0,331006,r56_read_return.rst
r57,2026-12-27,490af40,moorhen_hist,signoff,0.599,0,0.061,0,0,216155,r56_read_return.rst
