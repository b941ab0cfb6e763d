# Breaks flat timing: u_slice3 is linked without its parasitics
dict unset spefs $corner u_slice3
