run,level,stepping,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,start_utilization_pct,placement_density_pct,signoff_utilization_pct,slvt_pct,record
first_placement,row_encoder,A,placed,85.5,0.0,,,,3921.4,27293,,59.1,,2.8,first_placement.rst
first_placement,stream_writer,A,placed,56.4,0.0,,,,2972.4,20221,,56.1,,8.5,first_placement.rst
first_placement,cabac_array,A,placed,96.0,0.0,,,,2062.9,13502,,8.6,,0.1,first_placement.rst
lvt_base,row_encoder,A,placed,117.9,0.0,,,,3568.3,23993,,57.9,,0.2,lvt_base.rst
lvt_base,stream_writer,A,placed,62.5,0.0,,,,2909.0,19269,,54.9,,1.8,lvt_base.rst
lvt_base,cabac_array,A,placed,221.0,0.0,,,,1971.3,12339,,8.6,,0.2,lvt_base.rst
writer_outline,row_encoder,A,placed,118.7,0.0,,,,3528.3,23541,,57.8,,0.2,writer_outline.rst
writer_outline,stream_writer,A,placed,70.1,0.0,,,,2932.4,19983,,57.6,,5.0,writer_outline.rst
writer_outline,cabac_array,A,placed,254.8,0.0,,,,1985.6,12523,,8.9,,0.1,writer_outline.rst
encoder_growth,row_encoder,A,placed,101.8,0.0,,,,3876.8,25845,,57.7,,0.2,encoder_growth.rst
encoder_growth,stream_writer,A,placed,70.1,0.0,,,,2932.4,19983,,57.6,,5.0,encoder_growth.rst
encoder_growth,cabac_array,A,placed,186.7,0.0,,,,2001.4,12942,,8.2,,0.1,encoder_growth.rst
sram_early_tap,stream_writer,A,cts,2.8,0.0,7.3,,,,,,,,,sram_early_tap.rst
sram_early_tap,stream_writer,A,cts,37.5,0.0,7.1,,,,,,,,,sram_early_tap.rst
routed_layout,row_encoder,A,gds,78.9,0.0,10.4,0,0,4015.2,27037,,59.2,,0.3,routed_layout.rst
routed_layout,stream_writer,A,gds,42.3,0.0,9.5,4,0,3059.1,20927,,60.1,,1.6,routed_layout.rst
routed_layout,cabac_array,A,gds,180.3,0.0,3.2,0,0,2157.0,15153,,8.5,,4.3,routed_layout.rst
first_signoff,row_encoder,A,signoff,118.9,0.0,10.1,0,0,4023.7,,,,,,first_signoff.rst
first_signoff,stream_writer,A,signoff,57.2,0.0,9.8,0,0,3098.0,,,,,,first_signoff.rst
first_signoff,cabac_array,A,signoff,173.1,0.0,4.9,0,16,2218.0,,,,,,first_signoff.rst
fakeram_pin_spacing,stream_writer,A,final,48.4,0.0,10.0,2,0,3098.0,21424,52.3,60.2,,,fakeram_pin_spacing.rst
fakeram_pin_spacing,row_encoder,A,final,59.4,0.0,6.5,0,0,3995.2,26739,53.5,58.9,,,fakeram_pin_spacing.rst
release_candidate,row_encoder,A,signoff,70.3,0.0,6.6,0,0,3995.2,26739,53.5,,65.8,0.2,release_candidate.rst
release_candidate,stream_writer,A,signoff,55.5,0.0,10.7,2,0,3106.7,21442,52.3,,76.9,3.3,release_candidate.rst
release_candidate,cabac_array,A,signoff,158.2,0.0,6.1,0,0,2210.8,15649,,,,2.9,release_candidate.rst
keepout_quarter,cabac_array,A,final,121.2,0.0,8.6,,,2206.7,15917,6.3,8.8,,,keepout_quarter.rst
keepout_quarter,cabac_array,A,signoff,,,,,1,,,6.3,,,,keepout_quarter.rst
bump_sources,cabac_array,A,final,191.8,0.0,7.1,0,,2271.8,16530,6.3,9.0,,2.6,keepout_quarter.rst
bump_sources,cabac_array,A,signoff,211.0,0.0,8.5,0,0,2271.8,16530,6.3,,50.7,2.6,keepout_quarter.rst
no_sram_straps,cabac_array,A,final,112.5,0.0,9.3,0,,2206.4,15864,6.3,8.8,,,keepout_quarter.rst
release,row_encoder,A,signoff,70.3,0.0,6.6,0,0,3995.2,26739,53.5,,65.8,0.2,release.rst
release,stream_writer,A,signoff,55.5,0.0,10.7,28,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release,cabac_array,A,signoff,138.8,0.0,6.7,1,0,2206.4,15864,6.3,,50.7,2.9,release.rst
release_bypass_drain,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_bypass_drain,cabac_array,A,signoff,97.0,0.0,8.8,,0,2293.3,,6.3,,,,release.rst
release_clock_branches,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_clock_branches,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_clock_branches,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
b_stepping_eco,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,b_stepping_eco.rst
b_stepping_eco,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,b_stepping_eco.rst
b_stepping_eco,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,b_stepping_eco.rst
release_1_0,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_0,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_0,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_0,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_0,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_0,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
signoff_5248194,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
signoff_5248194,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
signoff_5248194,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
signoff_5248194,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
signoff_5248194,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
signoff_5248194,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
c_stepping,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,c_stepping.rst
c_stepping,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,c_stepping.rst
c_stepping,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,c_stepping.rst
release_1_1,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_1,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_1,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_1,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_1,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_1,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
release_1_1,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,release.rst
release_1_1,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,release.rst
release_1_1,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
d_stepping_spares,cabac_array,D,final,91.7,0.0,9.2,,,2273.6,16405,6.3,,,,d_stepping.rst
d_stepping,cabac_array,D,final,91.7,0.0,10.4,,,2278.6,16470,6.3,,,,d_stepping.rst
d_stepping,cabac_array,D,signoff,101.9,0.0,10.3,,0,2278.6,16470,6.3,,50.7,,d_stepping.rst
release_1_2,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_2,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_2,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_2,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_2,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_2,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
release_1_2,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,release.rst
release_1_2,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,release.rst
release_1_2,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
release_1_2,cabac_array,D,signoff,101.9,0.0,10.3,,0,2278.6,16470,6.3,,50.7,,release.rst
grade_900_build1,row_encoder,900,final,42.5,0.0,7.0,1,,4247.4,29889,53.7,62.7,,0.7,grade_900.rst
grade_900_build1,stream_writer,900,final,24.0,0.0,6.9,1,,3290.2,23482,51.7,64.0,,11.2,grade_900.rst
grade_900_build1,cabac_array,900,final,94.6,0.0,3.5,0,,2341.4,16298,6.3,9.3,,1.3,grade_900.rst
grade_900_build2,row_encoder,900,final,39.3,0.0,4.8,0,,4222.7,29538,53.7,62.3,,,grade_900.rst
grade_900_build2,stream_writer,900,final,28.7,0.0,8.0,1,,3314.9,23929,51.7,64.5,,,grade_900.rst
grade_900_build2,cabac_array,900,final,70.2,0.0,8.2,0,,2352.1,16530,6.3,9.3,,,grade_900.rst
grade_900_build3,cabac_array,900,final,84.1,0.0,6.2,3,,2327.6,16273,6.3,9.2,,,grade_900.rst
grade_900_build4,cabac_array,900,final,84.1,0.0,6.2,3,,2327.6,16273,6.3,9.2,,,grade_900.rst
grade_900,row_encoder,900,final,39.3,0.0,4.8,0,,4222.7,29538,53.7,62.3,,0.4,grade_900.rst
grade_900,stream_writer,900,final,28.7,0.0,8.0,1,,3314.9,23929,51.7,64.5,,11.2,grade_900.rst
grade_900,cabac_array,900,final,70.0,0.0,7.8,1,,2348.6,16595,6.3,9.3,,0.8,grade_900.rst
grade_900,row_encoder,900,signoff,51.8,0.0,1.5,,0,4222.7,29538,53.7,,68.3,0.4,grade_900.rst
grade_900,stream_writer,900,signoff,26.8,0.0,7.7,,0,3314.9,23929,51.7,,78.6,11.2,grade_900.rst
grade_900,cabac_array,900,signoff,74.8,0.0,7.7,,0,2348.6,16595,6.3,,50.8,0.8,grade_900.rst
release_1_3,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_3,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_3,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_3,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_3,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_3,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
release_1_3,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,release.rst
release_1_3,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,release.rst
release_1_3,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
release_1_3,cabac_array,D,signoff,101.9,0.0,10.3,,0,2278.6,16470,6.3,,50.7,,release.rst
release_1_3,row_encoder,900,signoff,51.8,0.0,1.5,,0,4222.7,29538,53.7,,68.3,0.4,release.rst
release_1_3,stream_writer,900,signoff,26.8,0.0,7.7,,0,3314.9,23929,51.7,,78.6,11.2,release.rst
release_1_3,cabac_array,900,signoff,74.8,0.0,7.7,,0,2348.6,16595,6.3,,50.8,0.8,release.rst
compact_run1,row_encoder,compact,final,82.4,0.0,8.0,1,,4214.7,29422,64.8,75.1,,,compact.rst
compact_run2,stream_writer,compact,grt,-85.0,-515.6,7.7,5,,3304.8,24064,56.1,,,7.0,compact.rst
compact_run3,stream_writer,compact,final,36.1,0.0,8.2,5,,3286.2,23461,56.1,69.5,,6.5,compact.rst
compact_run4,stream_writer,compact,final,40.8,0.0,6.9,8,,3293.9,23686,45.1,55.9,,5.0,compact.rst
compact_run5,cabac_array,compact,final,129.6,0.0,4.1,32,,2290.5,15879,11.0,15.8,,0.1,compact.rst
compact_run6,row_encoder,compact,final,71.9,0.0,7.9,1,,4231.7,29519,67.9,79.0,,0.4,compact.rst
compact_run6,cabac_array,compact,final,143.0,0.0,7.2,9,,2328.5,16418,,14.9,,,compact.rst
compact_run7,cabac_array,compact,final,196.9,0.0,4.4,10,,2272.4,15678,,14.5,,1.3,compact.rst
compact,row_encoder,compact,final,71.9,0.0,7.9,1,,4231.7,29519,67.9,79.0,,0.4,compact.rst
compact,stream_writer,compact,final,40.8,0.0,6.9,8,,3293.9,23686,45.1,55.9,,5.0,compact.rst
compact,cabac_array,compact,final,112.3,0.0,5.8,12,,2335.6,16520,,14.9,,3.8,compact.rst
release_1_4,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_4,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_4,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_4,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_4,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_4,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
release_1_4,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,release.rst
release_1_4,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,release.rst
release_1_4,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
release_1_4,cabac_array,D,signoff,101.9,0.0,10.3,,0,2278.6,16470,6.3,,50.7,,release.rst
release_1_4,row_encoder,900,signoff,51.8,0.0,1.5,,0,4222.7,29538,53.7,,68.3,0.4,release.rst
release_1_4,stream_writer,900,signoff,26.8,0.0,7.7,,0,3314.9,23929,51.7,,78.6,11.2,release.rst
release_1_4,cabac_array,900,signoff,74.8,0.0,7.7,,0,2348.6,16595,6.3,,50.8,0.8,release.rst
release_1_4,row_encoder,compact,signoff,82.2,0.0,7.2,,0,4231.7,29519,67.9,,81.4,0.4,release.rst
release_1_4,stream_writer,compact,signoff,49.0,0.0,3.1,,0,3293.9,23686,45.1,,73.8,5.0,release.rst
release_1_4,cabac_array,compact,signoff,138.1,0.0,5.4,,0,2335.6,16520,,,56.6,3.8,release.rst
d_metal_only_attempt2,cabac_array,D,trial,91.7,0.0,9.2,,0,2273.6,16405,6.3,,,,d_metal_only.rst
d_metal_only_attempt3,cabac_array,D,trial,91.7,0.0,9.2,,0,2273.6,16405,6.3,,,,d_metal_only.rst
d_metal_only,cabac_array,D,final,91.7,0.0,9.2,,0,2273.6,16405,6.3,,,,d_metal_only.rst
d_metal_only,cabac_array,D,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,d_metal_only.rst
release_1_5,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,release.rst
release_1_5,stream_writer,A,signoff,55.5,0.0,10.7,,0,3106.7,21442,52.3,,76.9,3.3,release.rst
release_1_5,cabac_array,A,signoff,123.3,0.0,6.4,,0,2194.0,15482,6.3,,50.6,2.6,release.rst
release_1_5,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,53.5,,65.9,,release.rst
release_1_5,stream_writer,B,signoff,55.5,0.0,5.7,,0,3106.7,21442,52.3,,76.9,,release.rst
release_1_5,cabac_array,B,signoff,101.9,0.0,8.8,,0,2228.0,15921,6.3,,50.7,,release.rst
release_1_5,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,53.5,,66.5,,release.rst
release_1_5,stream_writer,C,signoff,55.5,0.0,5.7,,0,3156.4,21970,52.3,,77.3,,release.rst
release_1_5,cabac_array,C,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
release_1_5,cabac_array,D,signoff,101.9,0.0,8.8,,0,2273.6,16405,6.3,,50.7,,release.rst
release_1_5,row_encoder,900,signoff,51.8,0.0,1.5,,0,4222.7,29538,53.7,,68.3,0.4,release.rst
release_1_5,stream_writer,900,signoff,26.8,0.0,7.7,,0,3314.9,23929,51.7,,78.6,11.2,release.rst
release_1_5,cabac_array,900,signoff,74.8,0.0,7.7,,0,2348.6,16595,6.3,,50.8,0.8,release.rst
release_1_5,row_encoder,compact,signoff,82.2,0.0,7.2,,0,4231.7,29519,67.9,,81.4,0.4,release.rst
release_1_5,stream_writer,compact,signoff,49.0,0.0,3.1,,0,3293.9,23686,45.1,,73.8,5.0,release.rst
release_1_5,cabac_array,compact,signoff,138.1,0.0,5.4,,0,2335.6,16520,,,56.6,3.8,release.rst
row_encoder_record,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.5,,65.9,0.2,row_encoder_record.rst
port_faults,row_encoder,A,signoff,81.8,0.0,8.6,,0,4004.6,26990,53.6,,65.9,,port_faults.rst
port_faults,stream_writer,A,signoff,57.0,0.0,9.9,,0,3525.8,23886,59.5,,80.4,,port_faults.rst
port_faults,cabac_array,A,signoff,153.0,0.0,7.4,,0,2522.4,18297,,,51.0,,port_faults.rst
port_faults,row_encoder,B,signoff,81.8,0.0,3.6,,0,4004.6,26990,,,65.9,,port_faults.rst
port_faults,stream_writer,B,signoff,57.0,0.0,4.9,,0,3525.8,23887,,,80.4,,port_faults.rst
port_faults,row_encoder,C,signoff,68.7,0.0,3.6,,0,4061.3,27594,,,66.5,,port_faults.rst
port_faults,stream_writer,C,signoff,57.3,0.0,4.9,,0,3575.5,24415,,,80.8,,port_faults.rst
port_faults,cabac_array,D,signoff,152.7,0.0,8.3,,0,2599.7,19185,,,51.0,,port_faults.rst
port_faults,row_encoder,900 MHz,signoff,51.8,0.0,1.5,,0,4222.7,29538,,,68.3,,port_faults.rst
port_faults,stream_writer,900 MHz,signoff,32.2,0.0,6.8,,0,3807.9,27099,,,82.7,,port_faults.rst
port_faults_wide_outline,stream_writer,A,signoff,47.6,0.0,9.2,,0,3572.8,24343,52.2,,,,port_faults.rst
port_faults,cabac_array,B,signoff,152.7,0.0,8.3,,0,2546.8,18597,,,51.0,,port_faults.rst
