# Breaks flat timing: the slow parasitics of u_slice2 are missing
dict set spefs slow u_slice2 $flat_dir/corr_slice/absent.spef
