run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-00,tile-scratch,7_final,129.0,0.0,15.7,0,0,3721
tile-01,tile,6_1_groute,19.4,0.0,10.6,2,,
tile-02,tile,6_1_groute,-2.6,-16.5,11.7,0,,4916
tile-03,tile,6_1_groute,83.0,0.0,12.1,1,,4911
tile-04,tile,7_final,174.3,0.0,12.3,0,0,4924
tile-05,tile,6_1_groute,127.9,0.0,13.8,1,,
tile-06,tile,7_final,168.7,0.0,12.6,0,0,4913
cluster-00,cluster-scratch,7_final,116.1,0.0,13.7,0,0,1980
cluster-01,cluster,7_final,155.5,0.0,14.9,3,0,3316
tile-07,tile,7_final,148.1,0.0,11.1,0,0,4914
tile-07-eco,tile,7_eco,148.1,0.0,14.7,0,0,4919
tile-08,tile,7_final,130.5,0.0,10.8,0,0,4907
cluster-02,cluster,8_eco,120.8,0.0,10.4,1,0,3346
cluster-03,cluster,8_eco,39.8,0.0,13.6,2,0,3350
cluster-04,cluster,8_eco,37.8,0.0,13.3,2,0,3351
cluster-05,cluster,8_eco,32.4,0.0,10.3,2,0,3342
tile-09,tile,7_final,174.8,0.0,10.6,0,0,4919
cluster-06,cluster,8_eco,77.4,0.0,11.5,0,0,3440
cluster-07,cluster,8_eco,137.6,0.0,10.0,0,0,3329
cluster-08,cluster,8_eco,83.8,0.0,13.9,0,0,3329
signoff-01-tile,tile,signoff,181.0,0.0,10.2,0,0,4919
signoff-01-cluster,cluster,signoff,83.8,0.0,13.9,0,0,3329
tile-10,tile,7_final,143.2,0.0,10.0,0,0,4930
cluster-09,cluster,8_eco,146.8,0.0,14.5,6,0,3459
tile-11,tile,7_final,181.4,0.0,13.1,0,0,4933
cluster-10,cluster,8_eco,149.5,0.0,13.6,6,0,3392
cluster-11,cluster,8_eco,149.5,0.0,13.6,6,0,3392
signoff-02-tile,tile,signoff,190.9,0.0,12.5,0,0,4933
signoff-02-cluster,cluster,signoff,141.3,0.0,11.6,0,0,3392
tile-12,tile,7_final,181.4,0.0,13.1,0,0,4933
cluster-12,cluster,8_eco,104.7,0.0,11.7,0,0,3425
signoff-03-tile,tile,signoff,190.9,0.0,12.5,0,0,4933
signoff-03-cluster,cluster,signoff,129.7,0.0,10.7,0,0,3425
tile-13,tile,7_final,157.1,0.0,10.2,0,0,4967
cluster-13,cluster,8_eco,99.7,0.0,11.9,0,0,3512
signoff-04-tile,tile,signoff,171.5,0.0,11.4,0,0,4967
signoff-04-cluster,cluster,signoff,96.5,0.0,11.1,0,0,3512
tile-14,tile,8_metal,95.9,0.0,10.2,0,0,4967
cluster-14,cluster,9_metal,95.2,0.0,13.1,0,0,3512
signoff-05-tile,tile,signoff,110.5,0.0,11.4,0,0,4967
signoff-05-cluster,cluster,signoff,96.5,0.0,11.1,0,0,3512
tile-15,tile-1ghz,7_final,45.3,0.0,12.4,0,0,4981
cluster-15,cluster-1ghz,7_final,52.6,0.0,11.5,0,0,
cluster-16,cluster-1ghz,7_final,30.0,0.0,12.4,0,0,
cluster-17,cluster-1ghz,7_trim,52.6,0.0,11.5,0,0,
cluster-18,cluster-1ghz,7_trim,34.7,0.0,12.6,0,0,
cluster-19,cluster-1ghz,7_trim,61.6,0.0,12.6,0,0,
tile-16,tile-1ghz,7_trim,45.3,0.0,12.4,0,0,4981
cluster-20,cluster-1ghz,7_trim,67.9,0.0,13.1,0,0,
signoff-06-tile,tile-1ghz,signoff,50.1,0.0,12.0,0,0,4981
signoff-06-cluster,cluster-1ghz,signoff,64.3,0.0,12.4,0,0,3562
tile-17,tile-lp,7_final,143.0,0.0,10.9,,,
tile-20,tile-lp,7_final,100.9,0.0,10.9,,,
tile-21,tile-lp,7_final,101.9,0.0,10.8,,,
tile-22,tile-lp,7_final,70.3,0.0,15.1,,,
tile-23,tile-lp,7_final,57.4,0.0,11.2,,,
tile-24,tile-lp,7_final,87.9,0.0,13.3,0,0,
cluster-21,cluster-lp,7_final,97.0,0.0,10.2,,,
cluster-23,cluster-lp,7_final,94.4,0.0,11.2,,,
cluster-24,cluster-lp,7_final,79.0,0.0,11.9,0,0,
tile-25,tile-p6,6_1_groute,40.9,0.0,11.8,0,,
tile-26,tile-p6,7_final,124.6,0.0,16.0,0,0,
tile-27,tile-p6,7_final,82.4,0.0,15.6,0,,
tile-28,tile-p6,6_1_groute,52.8,0.0,11.2,6,,
tile-29,tile-p6,6_1_groute,64.4,0.0,12.5,1,,
tile-30,tile-p6,6_1_groute,38.1,0.0,11.5,2,,
tile-31,tile-p6,7_final,93.5,0.0,13.8,0,0,
cluster-25,cluster-p6,7_final,80.5,0.0,11.3,0,,
cluster-26,cluster-p6,7_final,98.7,0.0,12.9,0,,
cluster-27,cluster-p6,7_final,93.3,0.0,12.1,0,0,
signoff-07-tile,tile-lp,signoff,105.7,0.0,12.8,0,0,
signoff-07-cluster,cluster-lp,signoff,111.4,0.0,11.7,0,0,
signoff-08-tile,tile-p6,signoff,103.6,0.0,13.4,0,0,
signoff-08-cluster,cluster-p6,signoff,80.4,0.0,11.8,0,0,
tile-32,tile-dm-trial,7_final,174.1,0.0,11.4,0,0,
cluster-28,cluster-dm-trial,6_1_groute,152.3,0.0,11.4,2,,
cluster-29,cluster-dm-trial,7_final,147.7,0.0,11.5,0,0,
cluster-30,cluster-dm-trial,6_1_groute,112.0,0.0,11.2,0,,
cluster-31,cluster-dm-trial,6_1_groute,111.9,0.0,11.9,0,,
tile-33,tile-dm,7_final,174.1,0.0,11.4,0,0,
cluster-32,cluster-dm,7_final,134.6,0.0,10.1,0,0,
cluster-33,cluster-dm,6_1_groute,98.6,0.0,11.3,0,,
cluster-34,cluster-dm,6_1_groute,137.7,0.0,11.5,0,,
tile-34,tile-rev13,7_final,142.5,0.0,12.6,0,0,7698.9
cluster-35,cluster-rev13,7_final,102.7,0.0,10.7,0,0,118817
tile-35,tile-1ghz-13,7_final,59.7,0.0,11.6,0,0,7698.9
cluster-36,cluster-1ghz-13,7_final,55.2,0.0,11.6,0,0,118817
tile-36,tile-lp-13,7_final,74.6,0.0,16.2,0,0,7698.9
cluster-37,cluster-lp-13,7_final,102.2,0.0,10.8,0,0,118817
tile-37,tile-p6-13,7_final,73.2,0.0,10.6,0,0,10715
cluster-38,cluster-p6-13,7_final,108.0,0.0,10.6,0,0,161204
tile-38,tile-dm-13,7_final,174.9,0.0,10.7,0,0,7698.9
cluster-39,cluster-dm-13,7_final,159.9,0.0,10.0,0,0,118817
rev13-record-tile,tile-rev13,signoff,166.5,0.0,12.4,0,0,7698.9
rev13-record-cluster,cluster-rev13,signoff,97.7,0.0,11.0,0,0,118817
cluster-40,cluster-lp-13,7_final,73.5,0.0,10.3,0,0,118817
cluster-41,cluster-p6-13,7_final,108.8,0.0,13.3,0,0,161204
1ghz13-record-tile,tile-1ghz-13,signoff,66.3,0.0,11.5,0,0,7698.9
1ghz13-record-cluster,cluster-1ghz-13,signoff,71.1,0.0,11.0,0,0,118817
signoff-10-tile,tile-rev13,signoff,166.5,0.0,12.4,0,0,7698.9
signoff-10-cluster,cluster-rev13,signoff,97.7,0.0,11.0,0,0,118817
lp13-record-cluster,cluster-lp-13,signoff,77.8,0.0,10.7,0,0,118817
lp13-record-tile,tile-lp-13,signoff,86.6,0.0,15.0,0,0,7698.9
p613-record-tile,tile-p6-13,signoff,89.0,0.0,10.4,0,0,10715
cluster-42,cluster-rev13-lm,7_final,129.9,0.0,11.3,0,0,118817
cluster-43,cluster-1ghz-lm,7_final,43.5,0.0,10.4,0,0,118817
cluster-44,cluster-lp-lm,7_final,46.7,0.0,10.2,0,0,118817
cluster-45,cluster-rev13-lm,7_final,128.5,0.0,12.2,0,0,118817
cluster-46,cluster-p6-lm,7_final,111.5,0.0,11.3,0,0,161204
cluster-47,cluster-dm-lm,6_1_groute,149.5,0.0,12.0,1,,
link-record-tile,tile-rev13,signoff,166.5,0.0,12.4,0,0,7698.9
link-record-cluster,cluster-rev13-lm,signoff,128.6,0.0,10.8,0,0,118817
signoff-11-tile,tile-rev13,signoff,166.5,0.0,12.4,0,0,7698.9
signoff-11-cluster,cluster-rev13-lm,signoff,128.6,0.0,10.8,0,0,118817
cluster-48,cluster-dm-lm,7_final,120.7,0.0,10.2,0,0,118817
1ghz-lm-record-tile,tile-1ghz-13,signoff,66.3,0.0,11.5,0,0,7698.9
1ghz-lm-record-cluster,cluster-1ghz-lm,signoff,58.2,0.0,14.1,0,0,118817
signoff-12-tile,tile-1ghz-13,signoff,66.3,0.0,11.5,0,0,7698.9
signoff-12-cluster,cluster-1ghz-lm,signoff,58.2,0.0,14.1,0,0,118817
lp-lm-record-tile,tile-lp-13,signoff,86.6,0.0,15.0,0,0,7698.9
lp-lm-record-cluster,cluster-lp-lm,signoff,84.8,0.0,10.0,0,0,118817
signoff-13-tile,tile-lp-13,signoff,86.6,0.0,15.0,0,0,7698.9
signoff-13-cluster,cluster-lp-lm,signoff,84.8,0.0,10.0,0,0,118817
p6-lm-record-tile,tile-p6-13,signoff,89.0,0.0,10.4,0,0,10715
p6-lm-record-cluster,cluster-p6-lm,signoff,116.7,0.0,10.7,0,0,161204
