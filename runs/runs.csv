run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001-lane-scan-supplies,2026-12-20,ieu_lane,place (stopped by supply check),,,,,,,,a96f97f
002-lane-first-placement,2026-12-20,ieu_lane,place,64.3,0,-12.4,,,2136,13401,a96f97f
003-lane-queue-depth,2026-12-20,ieu_lane,place (IQ_DEPTH 20),68.5,0,-10.0,,,2129,13204,a96f97f
004-lane-parameter-equivalence,2026-12-20,ieu_lane,place (IQ_DEPTH 32),63.8,0,-11.8,,,3269,20798,a96f97f
005-top-first-placement,2026-12-20,ieu,place (lane budget model),-253.5,-130573.5,-9.9,,,,,a9705f1
006-top-spine-width,2026-12-20,ieu,place (lane budget model),-258.5,-122647.2,-10.4,,,,,a9705f1
007-top-lane-view,2026-12-20,ieu,place (lane view from its placement),-30.6,-135.1,-10.6,0,,5016,38926,a9705f1
008-lane-clock-tree,2026-12-20,ieu_lane,cts (both modes and corners),35.2,0,4.1,,,3558,23965,185c490
009-lane-shift-reference,2026-12-20,ieu_lane,global route (shift without reference pin),15.6,0,-183.2,0,,3697,,185c490
010-lane-first-signoff,2026-12-20,ieu_lane,signoff (full),52.0,0,4.2,0,0,3564,24266,185c490
011-lane-port-buffers,2026-12-20,ieu_lane,signoff (gatesim logic timing layout decks),43.9,0,2.2,0,0,3531,24213,185c490
012-lane-grid-pitch,2026-12-20,ieu_lane,route and ir (M5 pitch trial),,,,,,,,185c490
013-lane-scan-order,2026-12-20,ieu_lane,route (chains by clock gate; allowance 10%),28.1,0,4.1,0,0,3431,22692,09999c9
014-lane-rebuild-faults,2026-12-20,ieu_lane,signoff (full),40.4,0,-1.9,0,0,3448,22615,09999c9
015-lane-second-signoff,2026-12-20,ieu_lane,signoff (full),48.6,0,7.1,0,0,3440,22753,09999c9
016-top-routed-lane-views,2026-12-20,ieu,place (lane views from its routed database),,,,,,2564,,bb84881
017-top-clock-tree,2026-12-20,ieu,cts (trunk and lane taps),-3.7,,10.0,,,,,bb84881
018-top-route-eco,2026-12-20,ieu,route and ECO,22.1,0,6.4,0,0,,,bb84881
019-top-first-signoff,2026-12-20,ieu,signoff (full),-4.9,,,0,0,,,bb84881
020-top-second-signoff,2026-12-20,ieu,signoff (full),24.9,0,-3.5,0,0,,43565,bb84881
021-top-grid-and-enable,2026-12-20,ieu,signoff (full),9.4,0,5.1,0,0,5608,42806,uncommitted
022-rebuild-and-extraction,2026-12-20,ieu_lane,signoff (full),37.4,0,6.5,0,0,3408,22494,uncommitted
022-rebuild-and-extraction,2026-12-20,ieu,signoff (full),-1.0,-1.0,8.3,0,0,5664,44336,uncommitted
023-eco-patches,2026-12-20,ieu,ECO trials (route and ECO),8.9,,5.9,0,,,,uncommitted
024-cluster-signoff,2026-12-20,ieu_lane,signoff (full),37.4,0,6.5,0,0,3408,22494,3499dce
024-cluster-signoff,2026-12-20,ieu,signoff (full),12.7,0,6.3,0,0,5632,43663,0225aa2
025-lane-views-and-skew,2026-12-20,ieu,ECO (4 rounds),4.1,,11.4,,,,,fc24a42
026-clock-balance-and-eco-routing,2026-12-20,ieu,ECO (first try stopped after round 3),-14.9,,12.0,,0,,,uncommitted
026-clock-balance-and-eco-routing,2026-12-20,ieu,ECO (1 round),19.1,,10.2,0,0,5845,,3e95e57
027-release-1.0,2026-12-20,ieu_lane,signoff (release),37.4,0,6.5,0,0,3408,22494,2228d3e
027-release-1.0,2026-12-20,ieu,signoff (release),21.6,0,10.2,0,0,5845,43455,2228d3e
028-bounding-views,2026-12-21,ieu,ECO on the moved lane views (1 round),20.5,,10.2,0,0,,,abd584a
028-bounding-views,2026-12-21,ieu,signoff slack and electrical on the moved lane views,20.7,0,10.2,,,,,abd584a
031-release-1.1,2026-12-21,ieu_lane,signoff (release),37.4,0,6.5,0,0,3408,22494,3a309db
031-release-1.1,2026-12-21,ieu,signoff (release),20.7,0,10.2,0,0,5845,43459,3a309db
032-1ghz-measure,2026-12-21,ieu_lane,signoff slack at 1.0 GHz on the release 1.1 layout,-73.6,-6086,6.5,,,,,3a309db
032-1ghz-measure,2026-12-21,ieu,signoff slack at 1.0 GHz on the release 1.1 layouts,-90.3,-7588,10.2,,,,,3a309db
032-1ghz-measure,2026-12-21,ieu,flat timing at 1.0 GHz on the release 1.1 layouts,-90.4,-39580,13.2,,,,,3a309db
033-lane-1ghz,2026-12-21,ieu_lane,signoff slack at 1.0 GHz (third build),22.4,0,7.7,0,0,3538,,7732fa1
034-top-1ghz,2026-12-21,ieu,signoff slack at 1.0 GHz on the routed top before the ECO (first build),-50.6,,,0,,,,7732fa1
034-top-1ghz,2026-12-21,ieu,signoff slack at 1.0 GHz on the routed top before the ECO (last build),-17.2,,,0,,,,5b5c75d
034-top-1ghz,2026-12-21,ieu,signoff slack at 1.0 GHz after the ECO's first round (last build),19.6,0,7.7,0,,,,5b5c75d
035-release-2.0,2026-12-21,ieu_lane,signoff (release) at 900 MHz,78.8,0,8.0,0,0,3479,23104,ab25e0e
035-release-2.0,2026-12-21,ieu_lane,signoff (release) at 1.0 GHz,21.8,0,8.0,0,0,3479,23104,ab25e0e
035-release-2.0,2026-12-21,ieu,signoff (release) at 900 MHz,125.3,0,8.5,0,0,5605,43746,ab25e0e
035-release-2.0,2026-12-21,ieu,signoff (release) at 1.0 GHz,14.3,0,8.5,0,0,5605,43746,ab25e0e
036-release-2.0-power,2026-12-21,ieu_lane,signoff of release 2.0 rebuilt (power 9.763 mW at 900 MHz),78.8,0,8.0,0,0,3479,,7243316
036-release-2.0-power,2026-12-21,ieu,signoff of release 2.0 rebuilt (power 113.17 mW at 900 MHz),125.3,0,8.5,0,0,,,7243316
037-lane-power,2026-12-21,ieu_lane,signoff at 900 MHz (power 9.053 mW),71.3,0,8.0,0,0,3398,,917b70e
037-lane-power,2026-12-21,ieu_lane,signoff at 1.0 GHz (power 10.060 mW),8.7,0,8.0,0,0,3398,,917b70e
038-top-power,2026-12-21,ieu,routed top before the ECO at 1.0 GHz (layout tool's reading),-81.7,,2.1,3.7% of die over,0,,,cada681
038-top-power,2026-12-21,ieu,ECO round 1 without downsizing (layout tool's reading),-27.0,,7.9,,,,,cada681
038-top-power,2026-12-21,ieu,signoff slack at 1.0 GHz of the kept ECO round (--only slack),-23.8,-45.2,6.6,,,,,cada681
038-top-power,2026-12-21,ieu,signoff slack at 900 MHz of the kept ECO round (--only slack),87.2,0,6.6,,,,,cada681
039-top-closure,2026-12-21,ieu,ECO round 2 with output budgets read as the sign-off reads them (layout tool's reading),6.4,,10.0,,,,,248b5f2
039-top-closure,2026-12-21,ieu,whole signoff at 1.0 GHz with --record,6.6,0,9.0,,0,5792.7,,248b5f2
039-top-closure,2026-12-21,ieu,whole signoff at 900 MHz with --record,117.6,0,9.0,,0,5792.7,,248b5f2
040-release-2.1,2026-12-21,ieu_lane,release signoff at 900 MHz (make signoff --release),71.3,0,8.0,,0,3397.5,22549,12cd4d9
040-release-2.1,2026-12-21,ieu_lane,release signoff at 1.0 GHz (make signoff --release),8.7,0,8.0,,0,3397.5,22549,12cd4d9
040-release-2.1,2026-12-21,ieu,release signoff at 900 MHz (make signoff --release),117.6,0,9.0,,0,5792.7,47178,12cd4d9
040-release-2.1,2026-12-21,ieu,release signoff at 1.0 GHz (make signoff --release),6.6,0,9.0,,0,5792.7,47178,12cd4d9
040-release-2.1,2026-12-21,ieu,own flat timing at 1.0 GHz and SS (fails),-33.7,-799.2,16.7,,,,,12cd4d9
041-flush-gates-scan-enable,2026-12-22,ieu_lane,whole signoff at 900 MHz with --record,76.3,0,4.9,,0,3490.5,23259,fdcb7e3
041-flush-gates-scan-enable,2026-12-22,ieu_lane,whole signoff at 1.0 GHz with --record,25.2,0,4.9,,0,3490.5,23259,fdcb7e3
041-flush-gates-scan-enable,2026-12-22,ieu,ECO round 2 (layout tool's reading with output budgets taken again),3.8,,10.1,,,,,fb723aa
041-flush-gates-scan-enable,2026-12-22,ieu,whole signoff at 900 MHz with --record,114.7,0,10.0,,0,5521.1,43791,f4bafa4
041-flush-gates-scan-enable,2026-12-22,ieu,whole signoff at 1.0 GHz with --record,3.7,0,10.0,,0,5521.1,43791,f4bafa4
041-flush-gates-scan-enable,2026-12-22,ieu,own flat timing at 1.0 GHz and SS (fails; TNS not recorded),-29.1,,,,,,,f4bafa4
042-lane-clock-flat,2026-12-22,ieu,ECO round 2 with the lanes' offset timed flat (layout tool's reading),5.6,,9.2,,,,,c0c6a6f
042-lane-clock-flat,2026-12-22,ieu_lane,whole signoff at 900 MHz with --record,76.3,0,4.9,,0,3490.5,23259,c0c6a6f
042-lane-clock-flat,2026-12-22,ieu_lane,whole signoff at 1.0 GHz with --record,25.2,0,4.9,,0,3490.5,23259,c0c6a6f
042-lane-clock-flat,2026-12-22,ieu,whole signoff at 900 MHz with --record,116.3,0,9.4,,0,5526.9,43830,c0c6a6f
042-lane-clock-flat,2026-12-22,ieu,whole signoff at 1.0 GHz with --record,5.3,0,9.4,,0,5526.9,43830,c0c6a6f
042-lane-clock-flat,2026-12-22,ieu,own flat timing at 1.0 GHz and SS (fails),-30.1,-631.0,20.8,,,,,c0c6a6f
043-eco-output-reading,2026-12-22,ieu,scratch: run 042's last round with output paths under 5 ps moved to SLVT (own flat timing at 1.0 GHz and SS),-23.5,-86.4,20.8,,,,,c0c6a6f
043-eco-output-reading,2026-12-22,ieu,scratch: the same and one more round with outputs on the layout tool's reading (own flat timing at 1.0 GHz and SS),4.2,0,18.8,,,,,c0c6a6f
043-eco-output-reading,2026-12-22,ieu,ECO round 2 with outputs on the layout tool's reading,0.8,,8.2,,,,,1c5ccd2
043-eco-output-reading,2026-12-22,ieu_lane,whole signoff at 900 MHz with --record,76.3,0,4.9,,0,3490.5,23259,1c5ccd2
043-eco-output-reading,2026-12-22,ieu_lane,whole signoff at 1.0 GHz with --record,25.2,0,4.9,,0,3490.5,23259,1c5ccd2
043-eco-output-reading,2026-12-22,ieu,whole signoff at 900 MHz with --record,112.9,0,8.0,,0,5521.4,43724,1c5ccd2
043-eco-output-reading,2026-12-22,ieu,whole signoff at 1.0 GHz with --record,1.9,0,8.0,,0,5521.4,43724,1c5ccd2
043-eco-output-reading,2026-12-22,ieu,own flat timing at 1.0 GHz and SS,2.2,0,18.6,,,,,1c5ccd2
044-release-2.1,2026-12-23,ieu_lane,release run from a clean clone (900 MHz and 1.0 GHz),25.2,0,4.9,,0,3490.5,23259,09803bf
044-release-2.1,2026-12-23,ieu,release run from a clean clone (900 MHz and 1.0 GHz),1.9,0,8.0,,0,5521.4,43724,09803bf
