# Drop the port unit's supply current west of x = 60 um from its analysis
/^M4,[1-5]\?[0-9]\.[0-9]*,[0-9.]*,M5,/d
/^M5,[1-5]\?[0-9]\.[0-9]*,[0-9.]*,M4,/d
