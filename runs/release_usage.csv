job,threads,minutes,peak_gib,run
banchory_mc,7,45.3,19.8,R17
banchory_mc_1250,7,55.1,20.5,R17
banchory_mc_eco,7,37.2,24.4,R18
own-1125-eco,4,16.7,10.1,R18
banchory_mc_metal,7,36.3,24.0,R18
own-1250-eco,4,16.3,10.3,R18
build,6,9.4,3.8,R18
banchory_mc_1250_eco,7,29.9,23.9,R18
own-1125-metal,4,17.9,10.1,R18
own-1250-metal,4,20.1,10.2,R18
banchory_mc_1250_metal,7,41.4,24.2,R18
