# ============================================================================
# start.sha256   Release 1.1 databases that the metal change starts from
# ============================================================================

# The flow writes each level's final DEF as
# build/flow/LEVEL/results/ihp-sg13g2/LEVEL/base/6_final.def. These are the
# sha256 of the files that 'make signoff' wrote at commit dfaf387 (release
# 1.1) from an empty build folder. The same run wrote the databases whose
# sha256 is given for reference; the top's equals the one of the 1.1
# release run, so the flow repeats exactly.
#
# sha256 of the final DEF, and its name in the change's start folder
f64d4279081fdf76ea5bd1b90c84a95b74dc80c14cfe9d52afe1c92e70421704  bf_tile.def
883f2fa088ffa378091f1143a3624b4c2e8cbaaf50a9f468b22ffa56b3a9c323  bf_top.def
#
# 6_final.odb of the same run
# ba5a83af3592aaf07799a174f5538c251e1504cb0a051f65efc510a27c596d0e  bf_tile.odb
# 7f13b39f76a2bb1e397acf0c7aa6a41ae3b4f6a7b09b925e8d1b13d4ecf6a949  bf_top.odb
