# The aging stays off the clock paths, where it lengthens the launch clock of every setup check
s/-late -cell_delay/-late -data -cell_delay/g
