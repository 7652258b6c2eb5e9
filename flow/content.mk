# Content stamps

CONTENT_DIR := build/content

# Stamps of files
# A rule names the stamps of its inputs instead of the files. A stamp is rewritten only when
# its file's hash changes, and make reads a stamp's date again after its recipe, so a file that
# is touched, or rewritten with the same bytes, rebuilds nothing after it.
content = $(patsubst %,$(CONTENT_DIR)/%.md5,$(patsubst /%,root/%,$(1)))

define content_stamp
@mkdir -p $(@D)
@md5sum < $< > $@.new
@if cmp -s $@.new $@; then rm $@.new; else test ! -e $@ || echo "content: $< changed"; mv $@.new $@; fi
endef

# Hash a committed file on every run, in case its date went back, and a built file only
# after make has written it again
$(CONTENT_DIR)/build/%.md5: build/%
	$(content_stamp)

$(CONTENT_DIR)/root/%.md5: /%
	$(content_stamp)

$(CONTENT_DIR)/%.md5: % FORCE
	$(content_stamp)

.PHONY: FORCE
FORCE:

# Keep the built files that only a stamp names, which make would otherwise delete as
# intermediate files
.NOTINTERMEDIATE:

# Stamps of commands
# A rule also names the stamp of its command, which make rewrites as it reads the rules whenever
# the command's text changes. An edit of a make file therefore reruns only the stages whose
# commands it changes. Thread counts stay out, since they change how long a stage runs and not
# what it writes.
# Arguments: stamp name (the target, with no pattern), command
content_command = $(CONTENT_DIR)/$(1).command $(call content_write,$(CONTENT_DIR)/$(1).command,$(call content_settings,$(2)))
content_settings = $(strip $(foreach word,$(1),$(if $(findstring THREADS=,$(word)),,$(word))))
content_same = $(and $(findstring x$(1)x,x$(2)x),$(findstring x$(2)x,x$(1)x))

# A dry run (make -n or -q) leaves a changed stamp as it is and names FORCE instead, so that it
# shows the rerun without deciding the next real run.
content_flags := $(filter-out -%,$(firstword $(MAKEFLAGS)))
content_dry_run := $(findstring n,$(content_flags))$(findstring q,$(content_flags))
content_write = $(if $(call content_same,$(file <$(1)),$(2)),,$(if $(content_dry_run),FORCE, \
  $(shell mkdir -p $(dir $(1)))$(file >$(1),$(2))))

$(CONTENT_DIR)/%.command: ;
