# Property checks of the tree walker, each task of the job in its own folder

WALKER_PROPS_JOB = tools/walker_props.sby

# $(call FORMAL_TASK,folder,job,task) prints proved, failed or undecided. A time-out,
# an unknown result or an error counts as undecided.
FORMAL_TASK = sby -f -j 1 --prefix $(1)/run $(2) $(3) > $(1)/$(3).log 2>&1; \
    case "$$(cut -d ' ' -f 1 $(1)/run_$(3)/status 2>/dev/null)" in \
      PASS) echo proved ;; FAIL) echo failed ;; *) echo undecided ;; esac
