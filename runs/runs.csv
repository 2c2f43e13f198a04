run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
bank-01,l2f_bank,synthesis,11,-,-,-,-,12303.4,9108,uncommitted
bank-02,l2f_bank,floorplan (failed at power grid),-,-,-,-,-,-,-,uncommitted
bank-03,l2f_bank,placement,61.1,0,12.1,1083,-,13041,-,uncommitted
bank-04,l2f_bank,placement (failed at detailed placement),-,-,-,-,-,-,-,uncommitted
bank-05,l2f_bank,placement,69.8,0,9.6,693,-,13042,-,uncommitted
bank-06,l2f_bank,placement,38.1,0,19.2,351,-,13049,-,uncommitted
bank-07,l2f_bank,placement,74.3,0,20.7,341,-,13051,-,uncommitted
bank-08,l2f_bank,placement,-153.2,-497.9,21.1,1728,-,13032,-,uncommitted
bank-09,l2f_bank,placement,20.5,0,5.7,1726,-,13019,-,uncommitted
bank-10,l2f_bank,placement,42.0,0,21.4,391,-,13053,-,uncommitted
bank-11,l2f_bank,placement (floorplan check failed),-,-,-,-,-,-,-,uncommitted
bank-12,l2f_bank,placement,42.5,0,20.6,887,-,13038,11785,uncommitted
bank-13,l2f_bank,placement,34.9,0,15.3,858,-,13055,-,uncommitted
bank-14,l2f_bank,placement,42.5,0,20.6,887,-,13038,11785,uncommitted
top-01,l2f_top,floorplan (failed at pin placement),-,-,-,-,-,-,-,uncommitted
top-02,l2f_top,placement (failed at detailed placement),-,-,-,-,-,-,-,uncommitted
top-03,l2f_top,placement,-300.4,-11399.5,-12.4,61918,-,7680,48315,uncommitted
top-04,l2f_top,placement,-597.8,-35223.7,-28.7,41,-,7648,47670,uncommitted
top-05,l2f_top,placement,-225.4,-2643.9,-16.6,13,-,7208,41983,uncommitted
top-06,l2f_top,placement,-116.9,-1280.7,13.7,7,-,7113,41072,uncommitted
top-07,l2f_top,placement,-116.8,-2056.2,13.9,9,-,7088,40620,uncommitted
bank-15,l2f_bank,placement,-210.5,-1403.1,21.3,1862,-,13068,-,uncommitted
bank-16,l2f_bank,placement,-29.6,-2509.8,21.2,1556,-,13090,-,uncommitted
bank-17,l2f_bank,placement (M5 and M6 adjustment 0.15),-201.1,-3794.8,20.5,22,-,13082,-,uncommitted
bank-18,l2f_bank,placement (M5 and M6 adjustment 0.15),-475.4,-90043.2,20.3,16,-,13055,-,uncommitted
bank-19,l2f_bank,placement,-390.7,-1706.7,20.5,1815,-,13067,-,uncommitted
bank-20,l2f_bank,placement,-318.4,-1546.0,19.8,395,-,13061,-,uncommitted
bank-21,l2f_bank,placement,-25.9,-40.4,20.4,116,-,13058,-,uncommitted
bank-22,l2f_bank,placement,35.5,0,22.1,3025,-,13061,-,uncommitted
bank-23,l2f_bank,placement,19.6,0,15.7,936,-,13057,-,uncommitted
bank-24,l2f_bank,placement,-29.8,-48.0,20.4,113,-,13058,-,uncommitted
bank-24,l2f_bank,route,-,-,-,316,2,-,-,uncommitted
bank-25,l2f_bank,placement,-24.3,-51.5,18.5,1451,-,13061,-,uncommitted
bank-26,l2f_bank,placement,-23.3,-36.3,17.5,431,-,13068,-,uncommitted
bank-27,l2f_bank,placement,-14.5,-1291.9,16.3,347,-,13069,12019,uncommitted
bank-27,l2f_bank,clock tree,44.8,0,0.6,-,-,13190,13234,uncommitted
bank-27,l2f_bank,route,68.7,0,4.7,352,0,13277,14250,uncommitted
bank-27,l2f_bank,eco,68.7,0,10.0,-,0,13283,14340,uncommitted
bank-27,l2f_bank,final,68.6,0,10.1,-,0,13283,14340,uncommitted
top-08,l2f_top,placement (stand-in bank views),84.0,0,1.8,22,-,6944,40207,uncommitted
top-09,l2f_top,placement,108.7,0,2.0,23,-,7000,40714,uncommitted
top-09,l2f_top,clock tree,38.9,0,5.9,-,-,7908,50643,uncommitted
top-09,l2f_top,global route,59.5,0,3.4,0,-,8399,55885,uncommitted
top-09,l2f_top,route,36.8,0,8.8,-,0,8399,55885,uncommitted
top-10,l2f_top,placement,108.7,0,2.0,23,-,7000,40714,uncommitted
top-10,l2f_top,clock tree,38.7,0,5.6,-,-,7883,50450,uncommitted
top-10,l2f_top,global route,27.3,0,4.9,0,-,8032,51864,uncommitted
top-10,l2f_top,route,39.0,0,5.4,-,0,8032,51864,uncommitted
bank-28,l2f_bank,route,-3.5,-,13.2,805,0,13146,12708,uncommitted
bank-28,l2f_bank,eco,-3.5,-,13.2,-,0,13146,12708,uncommitted
bank-29,l2f_bank,route,47.2,0,12.7,553,0,13205,13348,uncommitted
bank-29,l2f_bank,eco,47.2,0,12.7,-,0,13205,13348,uncommitted
flat-01,both,flat timing of top-10 with bank-27,69.2,0,4.9,-,-,-,-,7b0a92b
top-11,l2f_top,placement,115.3,0,2.1,-,-,7101,41296,d7cb4ba
top-11,l2f_top,clock tree,41.6,0,5.9,-,-,7769,48906,d7cb4ba
top-11,l2f_top,global route,55.0,0,0.2,0,-,7836,49604,d7cb4ba
top-11,l2f_top,route,71.6,0,4.6,-,0,7836,49604,d7cb4ba
top-12,l2f_top,placement,107.7,0,1.7,35,-,6964,40112,65d907c
top-12,l2f_top,clock tree,42.9,0,5.6,-,-,7717,48128,65d907c
top-12,l2f_top,global route,27.9,0,-6.5,0,-,7798,49014,65d907c
top-12,l2f_top,route,22.4,0,4.6,-,0,7798,49014,65d907c
top-13,l2f_top,ECO,33.3,0,13.2,-,0,8091,53113,41c373b
bank-30,l2f_bank,global route,26.1,0,15.0,635,-,13222,-,6ee9bac
bank-30,l2f_bank,route,44.6,0,13.4,-,0,13222,13747,6ee9bac
bank-30,l2f_bank,eco,44.6,0,13.4,-,0,13222,13747,6ee9bac
top-14,l2f_top,ECO,32.3,0,13.3,-,0,8080,52778,f105ea1
flat-03,both,flat timing of top-14 with bank-30,24.0,0,13.1,-,-,-,-,f105ea1
bank-31,l2f_bank,route,58.7,0,6.3,-,0,13239,13728,cb374f4
bank-31,l2f_bank,eco,58.7,0,10.1,-,0,13239,13728,cb374f4
top-15,l2f_top,ECO,31.7,0,12.9,-,0,8124,52865,cb374f4
flat-04,both,flat timing of top-15 with bank-31,35.4,0,12.6,-,-,-,-,cb374f4
top-16,l2f_top,sign-off (drc failed: 2 M4.S.2 markers at a bank's pin strip),28.5,0,12.7,-,2,8136,52677,27c80c5
flat-05,both,flat timing of top-16 with bank-31,34.1,0,12.8,-,-,-,-,27c80c5
top-17,l2f_top,ECO,80.6,0,12.2,-,0,8033,51921,dac43bd
flat-06,both,flat timing of top-17 with bank-31,81.8,0,11.1,-,-,-,-,dac43bd
top-18,l2f_top,sign-off (own port_clocks_slow failed: u_bank1's port registers 31.9 ps from the mean),26.8,0,13.2,-,0,8189,53313,afdeb4b
flat-07,both,flat timing of top-18 with bank-31 (every bank port within its budget),23.9,0,13.2,-,-,-,-,afdeb4b
top-19,l2f_top,sign-off (open on the ir row alone),27.3,0,13.2,-,0,8193,53337,7ed0b79
flat-08,both,flat timing of top-19 with bank-31 (every bank port within its budget),27.0,0,13.2,-,-,-,-,7ed0b79
release-1.0,both,release run: make signoff from a clean checkout in an empty folder (record passes; bank PASS, top OPEN on ir alone),27.3,0,13.2,-,0,8193,53337,cad5848
bank-1100-01,l2f_bank,final (1.0's budgets at 0.909 ns: req_valid to the input clock gate misses),-12.3,-12.3,10.1,-,-,13242,13732,4def319
top-1100-01,l2f_top,final on bank-1100-01's views (the ECO closes the command gate's enable),20.9,0,15.5,-,-,8050,52480,4def319
flat-1100-01,both,first flat run of the grade (every port within 1.0's budgets; rebudget from it),19.9,0,14.7,-,-,-,-,4def319
bank-1100-02,l2f_bank,final after the grade's rebudget,38.0,0,11.1,-,-,-,14035,1d0a900
top-1100-02,l2f_top,final on bank-1100-02's views,21.6,0,13.8,-,-,-,52659,1d0a900
flat-1100-02,both,flat timing of top-1100-02 with bank-1100-02 (every bank port within the grade's budgets),20.4,0,13.8,-,-,-,-,1d0a900
signoff-1100-01,both,grade sign-off (bank PASS; top fails on the ir fault alone; targets stopped on the settings file),22.4,0,13.8,-,0,8078,52659,1d0a900
release-1.1,both,release run: make signoff and make signoff-1100 from a clean checkout in an empty folder (record and lock pass at all four levels; banks PASS; tops OPEN on ir alone),27.3/22.4,0,13.2/13.8,-,0,-,-,0595ed9
eco-b-01,l2f_top,revision B trial ECO on top-19 (frozen check and a sign-off stopped in drc; parasitics lost to unescaped register names),16.5,0,13.4,-,-,-,-,107b97f
eco-b-1100,l2f_top,revision B ECO on top-1100-02: four attempts at setup on the queues' ready registers (best shown),-13.3,-0.023,13.8,-,-,-,53035,107b97f
signoff-b-01,l2f_top,revision B sign-off (1000 MHz: OPEN on ir alone; 1100 MHz: OPEN on ir and setup),32.2/-13.3,0/-0.023,13.2/13.8,-,0,8219.1/8115.5,53601/53035,dd87bce
release-1.2,both,release run of both parts in both revisions from a clean checkout (revision A: record and lock pass at all four levels, final DEFs equal release 1.1's; l2f_top_b OPEN on ir with record passing; l2f_top_1100_b FAIL on record for want of its rows in d140b1d; open on ir and setup),27.3/22.4/32.2/-13.3,0/0/0/-0.023,13.2/13.8/13.2/13.8,-,0,-,-,d140b1d
top-20,l2f_top,final on bank-31 with the line generator's change (slack check of sign-off),36.1,0,13.2,60 over adjusted capacity,0,8177,54151,c05186f
top-1100-03,l2f_top,final on bank-1100-02 with the line generator's change (slack check of sign-off),21.4,0,14.7,49 over adjusted capacity,0,8130,53614,c05186f
signoff-08,both,sign-off of both parts in both revisions (banks PASS; all four tops OPEN on the ir fault alone; own scripts pass),36.1/24.5/21.4/9.2,0,13.2/10.7/14.7/14.7,-,0,8177/8204/8130/8156,54151/-/53614/-,c05186f
release-1.3,both,release run of signoff-08's records from a clean checkout (record and lock pass at all six levels; banks PASS; four tops OPEN on ir; final DEFs equal signoff-08's; revision B's hand-off constraints' check, unfinished when the run stopped, run afterwards from a new clean checkout and passing on both parts),36.1/21.4/24.5/9.2,0,13.2/14.7/10.7/14.7,-,0,-,-,631e3a1
