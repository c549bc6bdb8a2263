# summary of a tree study's arrivals.tsv: spread, histogram, by unit, by 100 um bin, latest and
# earliest leaf drivers (written by flow/scripts/top_tree_study.tcl)
import sys, collections, statistics
rows=[l.rstrip('\n').split('\t') for l in open(sys.argv[1])]
arr=[(r[0],float(r[1]),float(r[2]),float(r[3]),r[4],r[5]) for r in rows]
vals=sorted(a[3] for a in arr)
n=len(vals); mean=statistics.mean(vals)
print("registers",n,"min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f"%(vals[0],vals[n//20],mean,vals[n*19//20],vals[-1]))
# histogram 20 ps
h=collections.Counter(int(v//20)*20 for v in vals)
for k in sorted(h): print("  %5d %6d"%(k,h[k]))
# by top module (first path element)
def mod(name):
    p=name.split('/')
    return p[0] if len(p)>1 else '(top)'
g=collections.defaultdict(list)
for a in arr: g[mod(a[0])].append(a[3])
print("by unit: count mean min max")
for k,v in sorted(g.items(), key=lambda kv:-statistics.mean(kv[1])):
    print("  %-28s %6d %7.1f %7.1f %7.1f"%(k,len(v),statistics.mean(v),min(v),max(v)))
# by x/y bin 100x100
g=collections.defaultdict(list)
for a in arr: g[(int(a[1]//100)*100,int(a[2]//100)*100)].append(a[3])
print("by 100 um bin (x,y): count mean min max")
for k in sorted(g):
    v=g[k]; print("  %4d %4d %6d %7.1f %7.1f %7.1f"%(k[0],k[1],len(v),statistics.mean(v),min(v),max(v)))
# late and early drivers
d=collections.defaultdict(list)
for a in arr: d[a[4]].append(a[3])
late=sorted(d.items(), key=lambda kv:-statistics.mean(kv[1]))
print("latest leaf drivers:")
for k,v in late[:25]: print("  %-60s %4d %7.1f"%(k,len(v),statistics.mean(v)))
print("earliest leaf drivers:")
for k,v in late[-25:]: print("  %-60s %4d %7.1f"%(k,len(v),statistics.mean(v)))
