ifndef STAMP_MK
STAMP_MK := 1

# a stamp holds the sums of a stage's inputs and is rewritten only when one of them changes, so a stage reruns on
# a change of content and never on a date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

endif
