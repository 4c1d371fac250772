# Tree builder: bound the skew at 30 ps. With views that carry the
# partitions' wires, a bound of 50 ps left the top's gated branches about
# 60 ps late once routed (flat skew 125.6 ps, top setup -90 ps); at 30 ps the
# routed top reads 90.3 ps of flat skew and +15.3 ps of flat setup.
set tool_options {-max_skew 30}
