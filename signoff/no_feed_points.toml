# No feed points, for runs that judge no power or IR
[power]
