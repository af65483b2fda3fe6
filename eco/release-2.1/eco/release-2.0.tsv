# release 2.0's top as handed off in run signoff-11 (commit 205fdba): its stream's digest without time stamps
# written by scripts/gds_digest.py from that run's drd_top.gds, whose sha256 the run's manifest gives
view	sha256	undated
drd_top.gds	c9ab34353d291893bc0bfde8dfd5d97d2d31bdcd53a0c420b9aaa41c487fe5f5	6e15a018be2e4b775533e90cdfcb8876c4ed97b8c99ca6acc2814d9fa7b7488a
