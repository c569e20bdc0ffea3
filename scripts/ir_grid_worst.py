# Worst static drop on VDD from the voltage files that scripts/ir_grid.tcl writes:
# overall, in the record FIFO region (x 53-98 um, y 15-45 um) and at the SRAMs.
# The supply is the slow corner's 0.63 V.
import csv,sys
for d in sys.argv[1:]:
    rows=list(csv.DictReader(open(d+'/VDD.voltage.csv')))
    vmax=max(float(r['Voltage']) for r in rows)
    sup=0.63
    def drop(r): return sup-float(r['Voltage'])
    w=max(rows,key=drop)
    reg=[r for r in rows if 53<=float(r['X location'])<=98 and 15<=float(r['Y location'])<=45]
    wr=max(reg,key=drop)
    mac=[r for r in rows if 'u_macro' in r['Instance']]
    wm=max(mac,key=drop) if mac else None
    print(d, len(rows), 'worst %.3f mV at %s %s,%s'%(1000*drop(w),w['Instance'],w['X location'],w['Y location']),
          '| region %.3f mV at %s'%(1000*drop(wr),wr['Instance']), '| macros %d worst %.3f mV %s'%(len(mac),1000*drop(wm),wm['Instance']) if wm else '')
