# rsp_cseq: settings of the ECO stage, which follows routing

# The second transport revision changes only the bank, so the sequencer's
# ECO stage patches nothing. It carries the frozen routed database of the
# base revision into the ECO's sign-off as it is.
