"""Status lines and main figures of one sign-off run, from its report.json, for the run records.

usage: python3 scripts/signoff_excerpt.py RUN_FOLDER TITLE > runs/excerpts/FILE.txt
"""
import json,sys
run_folder, title = sys.argv[1], sys.argv[2]
r = json.load(open(run_folder + "/report.json"))
print(title)
for name,c in r['checks'].items():
    items=c.get('items',[])
    npass=sum(1 for i in items if i.get('status')=='pass')
    st=c['status'].upper()
    if st=='PASS': line='PASS  %-12s %d of %d items passed, %d s'%(name,npass,len(items),c.get('seconds',0))
    elif st in ('NA','N/A'): line='N/A   %-12s %s'%(name,(items[0]['text'] if items else '; '.join(c.get('notes',[]))))
    else: line='%-5s %-12s %s'%(st,name,'; '.join(i.get('text','') for i in items if i.get('status')!='pass')[:300])
    print(line)
f=r['figures']
keys=['setup_slack_ns','hold_slack_ns','power_mw','leakage_power_mw','macro_power_mw','ir_drop_pct','ir_drop_mv','drc_violations','drc_stock_markers','utilisation_pct','bench_bipred16_cycles','bench_list1_latency_cycles','synth_cells','cell_area_um2','die_area_um2','wire_length_um']
print('figures: '+' '.join('%s=%s'%(k,(round(f[k],4) if isinstance(f[k],float) else f[k])) for k in keys if k in f))
print('verdict: SIGNOFF %s %s'%(r['verdict'], r.get('name','')))
