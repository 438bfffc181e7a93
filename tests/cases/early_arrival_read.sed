# ============================================================================
# early_arrival_read.sed
# Rate lane numerator stage reading arrival an edge early
# ============================================================================

# The stage is found by its title, not its number, so the edit follows the
# lane when its stages are renumbered. Each read of arrival_sN in the stage
# becomes arrival_s(N-1). The numbers rise, so no read is moved twice.
/Stage [0-9]*: numerator of the probability/,/^  end$/{
  s/\<arrival_s2\>/arrival_s1/g
  s/\<arrival_s3\>/arrival_s2/g
  s/\<arrival_s4\>/arrival_s3/g
  s/\<arrival_s5\>/arrival_s4/g
  s/\<arrival_s6\>/arrival_s5/g
  s/\<arrival_s7\>/arrival_s6/g
  s/\<arrival_s8\>/arrival_s7/g
  s/\<arrival_s9\>/arrival_s8/g
  s/\<arrival_s10\>/arrival_s9/g
  s/\<arrival_s11\>/arrival_s10/g
  s/\<arrival_s12\>/arrival_s11/g
  s/\<arrival_s13\>/arrival_s12/g
  s/\<arrival_s14\>/arrival_s13/g
  s/\<arrival_s15\>/arrival_s14/g
  s/\<arrival_s16\>/arrival_s15/g
}
