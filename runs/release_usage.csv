job,threads,minutes,peak_gib,run
banchory_mc,7,45.3,19.8,R17
banchory_mc_1250,7,55.1,20.5,R17
banchory_mc_eco,7,33.2,25.9,R18
banchory_mc_1250_eco,7,35.3,24.3,R18
own-1125-eco,4,14.9,10.0,R18
banchory_mc_metal,7,41.9,23.5,R18
own-1250-eco,4,16.3,10.3,R18
