# Tree builder: bound the skew at half of the specification's 100 ps
set tool_options {-max_skew 50}
