# A stage follows the content of its sources, not their dates, so that a fresh
# checkout over an older build folder redoes only the stages whose inputs changed.
# Each source gets a digest file that is rewritten only when the digest differs.
CONTENT_DIR ?= build/content
content = $(addprefix $(CONTENT_DIR)/,$(addsuffix .md5,$(1)))

# The scratch file carries the shell's process id, so that two makes started
# together in one checkout do not move each other's digest away.
$(CONTENT_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum < $* > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

.PHONY: FORCE
FORCE:
