#!/usr/bin/env python3
# Lane cycle model

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ebe_model import (  # noqa: E402
    CFG_LATENCY, KIND_EDGE, KIND_EMPTY, KIND_LINE_END, KIND_TILE, LINE_EDGES, Lane, bits)

# Sizes and latencies that the Lane pipeline page states
INPUT_ENTRIES = 2
LINE_QUEUE = 8
BIN_ENTRIES = 256
SKID_CREDITS = 12
BIAS_STAGES = 7
NETWORK_STAGES = 6
BLOCK = 8
RING_ENTRIES = 512
LINE_SLOTS = 8

# Sizes that the pages leave open. Each rule that uses one is marked with its gap (G1 to G12), and the
# gaps are listed in the cycle-exact run record.
PREFETCH_ENTRIES = 4
GROUP_STORE = 3
RING_READ_LATENCY = 3
REPEAT_BUFFER = 3
MERGER_BUFFER = 4

FREE, PASS, FAIL, DONE = range(4)


class LineToken:
    """What the timing needs of one line, taken from the untimed model when its line end is taken."""

    __slots__ = ("bank", "new_edges", "count", "written", "order", "passes", "emits", "end_emit", "end_span",
                 "pass_count")

    def __init__(self, result):
        self.bank = result.bank
        self.new_edges = result.new_edges
        self.count = result.count
        self.written = result.written
        self.order = result.merge_order
        self.passes = result.passes
        self.emits = {}
        self.end_emit = None
        for span in result.spans[:-1]:
            if span.emitted < self.count:
                self.emits[span.emitted] = span.word
            else:
                self.end_emit = span.word
        self.end_span = result.spans[-1].word
        self.pass_count = 0


class LaneCycles:
    """The lane, register by register where a register decides when a word moves."""

    def __init__(self):
        self.lane = Lane()
        self.rst = True
        self.request = [False] * CFG_LATENCY
        self.reset_units()

    # Reset state of every unit

    def reset_units(self):
        self.lane.reset()

        # Ingress
        self.input_buffer = collections.deque()
        self.rec_ready = False
        self.bin_count = 0
        self.open_count = 0
        self.closed_valid = False
        self.closed_edges = 0
        self.hold_count = [0, 0]
        self.line_queue = collections.deque()

        # Stepper: new-edge bin side
        self.neb_pending = False
        self.neb_read = False
        self.new_readable = 0
        self.new_reserved = 0
        self.new_pipe = False
        self.new_capture = False
        self.new_level = 0

        # Stepper: active-edge side
        self.active_read_left = 0
        self.active_reserved = 0
        self.active_stage = False
        self.active_pipe = False
        self.active_capture = False
        self.active_level = 0

        # Stepper: merge and issue
        self.line_active = False
        self.current = None
        self.active_left = 0
        self.new_left = 0
        self.active_done = True
        self.new_done = True
        self.taken = 0
        self.cut = False
        self.order_position = 0
        self.compare_valid = False
        self.credits = SKID_CREDITS
        self.credit_ok = True
        self.bank_ready = True
        self.next_count = 0
        self.issue = None
        self.step_marker = False
        self.write_marker = False

        # Bias unit and crossing skid
        self.bias = [None] * BIAS_STAGES
        self.release = None
        self.skid_head = None
        self.skid_store = collections.deque()
        self.credit = False

        # Re-sort: line table
        self.slot_state = [FREE] * LINE_SLOTS
        self.slot_token = [None] * LINE_SLOTS
        self.slot_base = [0] * LINE_SLOTS
        self.slot_length = [0] * LINE_SLOTS
        self.table_head = 0
        self.table_tail = 0
        self.free = RING_ENTRIES
        self.released = 0
        self.allocate_address = 0
        self.waiting = False
        self.waiting_length = 0
        self.open_ready = False
        self.ring_room = True
        self.repeat_valid = False
        self.repeat_slot = 0
        self.head_length = 0

        # Re-sort: pass and collector
        self.pass_active = False
        self.pass_repeat = False
        self.pass_fresh = False
        self.pass_line = 0
        self.pass_length = 0
        self.slot_count = 0
        self.slot_end = False
        self.slot_line = 0
        self.slot_first = False
        self.slot_held = 0
        self.recent_block = False
        self.trailer = None

        # Re-sort: network, merge and ring
        self.network = [None] * NETWORK_STAGES
        self.compare_tag = (False, False, 0, 0)
        self.compare_valid_stage = False
        self.merge_tag = (False, False, 0, 0)
        self.merge_valid = False
        self.pass_base = 0
        self.write_slot = False
        self.write_cursor = 0
        self.group_valid = [False] * GROUP_STORE
        self.group_count = [0] * GROUP_STORE
        self.group_top = [0] * GROUP_STORE
        self.group_head = 0
        self.group_tail = 0
        self.groups_stored = 0
        self.group_credits = GROUP_STORE
        self.pair_index = 0
        self.pass_done = False
        self.pass_failed = False
        self.pass_done_line = 0
        self.clear = [[False, False], [False, False]]

        # Re-sort: readers and buffers
        self.repeat_loaded = False
        self.repeat_busy = False
        self.repeat_address = 0
        self.repeat_left = 0
        self.merger_index = 0
        self.merger_address = 0
        self.pending = [None] * RING_READ_LATENCY
        self.repeat_buffer = collections.deque()
        self.repeat_reserved = 0
        self.merger_buffer = collections.deque()
        self.merger_reserved = 0
        self.merger_half = False
        self.out_valid = False
        self.out_item = None

        # Span merger
        self.merger_ready = False
        self.end_pending = None
        self.emit_valid = False
        self.emit_data = 0
        self.span_valid = False
        self.span_data = 0
        self.spare_valid = False
        self.spare_data = 0
        self.line_done = False

    # Ports

    def outputs(self):
        return self.rec_ready, self.span_valid, self.span_data, self.line_done, self.request[-1]

    def clock(self, rst_n, rec_valid, rec_data, cfg_req, cfg_write, cfg_addr, cfg_wdata, span_ready):
        """One rising edge with these inputs."""
        if self.rst:
            self.reset_units()
        else:
            self.step(rec_valid, rec_data, span_ready)

        # Answer a request CFG_LATENCY edges after it is sampled. The port register is cleared by rst_n
        # itself and the later stages by the registered reset, so a request in the first cycle after
        # the reset is answered (gap G10).
        if rst_n and cfg_req and cfg_write:
            self.lane.write(cfg_addr, cfg_wdata)
        first = bool(rst_n and cfg_req)
        self.request = [first] + [False if self.rst else value for value in self.request[:-1]]
        self.rst = not rst_n


    def step(self, rec_valid, rec_data, span_ready):
        lane = self.lane

        # Span merger: take, emit and port (G11)
        merger_take = self.out_valid and self.merger_ready
        item = self.out_item if merger_take else None
        take_marker = item is not None and item[0] == "e"
        emit_word = None
        if item is not None:
            emit_word = item[1].end_emit if take_marker else item[1].emits.get(item[2])
        if self.merger_ready:
            emit_valid_next = self.end_pending is not None or emit_word is not None
            if self.end_pending is not None:
                emit_data_next = self.end_pending.end_span
            else:
                emit_data_next = emit_word if emit_word is not None else 0
        else:
            emit_valid_next = self.emit_valid
            emit_data_next = self.emit_data
        port_take = self.span_valid and span_ready
        port_free = not self.span_valid or span_ready

        # Re-sort: line table outputs (G9)
        head_ready = self.slot_state[self.table_head] == DONE
        head_token = self.slot_token[self.table_head]
        start_repeat = not self.pass_active and self.repeat_valid
        if self.pass_active:
            skid_source = not self.pass_repeat
        else:
            skid_source = not self.repeat_valid and self.open_ready

        # Re-sort: collector launch (G6)
        block_due = (self.slot_end or self.slot_count == BLOCK) and self.slot_count != 0
        end_due = self.slot_end and self.slot_count == 0
        needs_group = end_due or (block_due and not self.slot_first)
        merge_busy = block_due and not self.slot_first and self.recent_block
        group_credit = self.group_credits != 0
        collector_launch = (self.trailer is None and (block_due or end_due) and (not needs_group or group_credit)
                            and not merge_busy)
        trailer_launch = self.trailer is not None and group_credit
        group_reserve = trailer_launch or (collector_launch and needs_group)
        held_after = self.slot_count if self.slot_first else BLOCK
        if end_due:
            launch_count = self.slot_held
        elif self.slot_first:
            launch_count = 0
        else:
            launch_count = self.slot_count
        if trailer_launch:
            network_tag = (True, False, self.trailer[0], self.trailer[1])
        elif collector_launch:
            network_tag = (end_due, self.slot_first, self.slot_line, launch_count)
        else:
            network_tag = None

        # Re-sort: what the collector accepts
        room_one = collector_launch or (not self.slot_end and self.slot_count != BLOCK)
        room_two = collector_launch or (not self.slot_end and self.slot_count <= BLOCK - 2)
        skid_item = self.skid_head
        skid_start = skid_item is not None and skid_item[0] == "s"
        skid_marker = skid_item is not None and skid_item[0] == "e"
        resort_ready = skid_start or (skid_source and room_one and (self.ring_room or skid_marker))
        announce = skid_start
        take_skid = skid_item is not None and resort_ready and not skid_start
        take_repeat = self.pass_active and self.pass_repeat and len(self.repeat_buffer) != 0 and room_two
        if take_skid:
            accept_count = 0 if skid_marker else 1
            accept_end = skid_marker
        elif take_repeat:
            accept_count = 2 if self.repeat_buffer[0][0] else 1
            accept_end = self.repeat_buffer[0][1]
        else:
            accept_count = 0
            accept_end = False
        fresh = (take_skid and not self.pass_active) or (take_repeat and self.pass_fresh)
        open_slot = self.table_tail
        fresh_line = open_slot if take_skid else self.pass_line
        slot_base = 0 if collector_launch else self.slot_count
        open_line = take_skid and not self.pass_active
        allocate = take_skid and not skid_marker
        close_line = take_skid and skid_marker
        close_slot = self.pass_line if self.pass_active else open_slot
        repeat_base = self.slot_base[self.repeat_slot]
        repeat_length = self.slot_length[self.repeat_slot]
        close_length = self.pass_length if self.pass_active else 0

        # Re-sort: groups reach the ring from the merge stage (G7)
        merge_end, merge_first, merge_line, merge_count = self.merge_tag
        group_valid = self.merge_valid and (merge_end or merge_count != 0)
        group_last = group_valid and merge_end
        pass_first = self.merge_valid and merge_first
        group_fail = False
        if group_last:
            # The order check fails on every pass of a line but its last.
            token = self.slot_token[merge_line]
            token.pass_count += 1
            group_fail = token.pass_count < token.passes

        # Re-sort: ring writer, one pair in every write slot (G8)
        read_slot = not self.write_slot
        writer_active = self.write_slot and self.groups_stored != 0
        retire = writer_active and 2 * self.pair_index + 2 >= self.group_count[self.group_head]

        # Re-sort: readers (G8)
        repeat_room = self.repeat_reserved != REPEAT_BUFFER
        repeat_pair = self.repeat_left > 1
        repeat_last = self.repeat_left <= 2
        repeat_clear = self.clear[0][1] if repeat_pair else self.clear[0][0]
        repeat_issue = read_slot and self.repeat_busy and not self.repeat_loaded and repeat_room and repeat_clear
        merger_reading = self.merger_index < self.head_length
        merger_room = self.merger_reserved != MERGER_BUFFER
        merger_pair = self.merger_index + 1 < self.head_length
        merger_clear = self.clear[1][1] if merger_pair else self.clear[1][0]
        merger_issue = (read_slot and not repeat_issue and head_ready and merger_reading and merger_room
                        and merger_clear)
        merger_marker = head_ready and not merger_reading and merger_room
        release_entries = (2 if merger_pair else 1) if merger_issue else 0

        # Re-sort: output word towards the merger (G12)
        out_load = not self.out_valid or self.merger_ready
        merger_pop = False
        out_next = None
        if out_load and self.merger_buffer:
            entry = self.merger_buffer[0]
            merger_pop = self.merger_half or not entry[2]
            if entry[3]:
                out_next = ("e", entry[0])
            elif self.merger_half:
                out_next = ("c", entry[0], entry[1] + 1)
            else:
                out_next = ("c", entry[0], entry[1])

        # Crossing skid (G5)
        skid_pop = skid_item is not None and resort_ready
        head_free = skid_item is None or skid_pop
        store_read = head_free and len(self.skid_store) != 0
        bias_out = self.bias[-1]

        # Stepper decisions (G3, G4)
        bank_done = self.write_marker
        line_valid = len(self.line_queue) != 0
        start = not self.line_active and line_valid and (self.bank_ready or bank_done) and self.credit_ok
        pop_edge = False
        choose_active = False
        issue_marker = False
        if self.line_active:
            if self.active_done and self.new_done:
                issue_marker = self.credit_ok
            else:
                if self.new_done:
                    choose_active = True
                elif self.active_done:
                    choose_active = False
                else:
                    choose_active = self.current.order[self.order_position]
                if self.active_done:
                    choose_ready = self.new_level != 0
                elif self.new_done:
                    choose_ready = self.active_level != 0
                else:
                    choose_ready = self.compare_valid
                pop_edge = choose_ready and (self.cut or self.credit_ok)
        pop_active = pop_edge and choose_active
        pop_new = pop_edge and not choose_active
        issue_edge = pop_edge and not self.cut
        new_issue = self.new_readable != 0 and (self.new_reserved < PREFETCH_ENTRIES or pop_new)
        active_total = self.next_count if bank_done else self.active_read_left
        active_issue = ((self.active_reserved < PREFETCH_ENTRIES or pop_active)
                        and (self.active_read_left != 0 or (bank_done and self.next_count != 0)))
        credits_next = self.credits + self.credit - (issue_edge or issue_marker or start)

        # Ingress decisions (G1)
        neb_write_ready = not self.neb_pending or not self.neb_read
        record = self.input_buffer[0] if self.input_buffer else None
        kind = bits(record, 60, 59) if record is not None else None
        bank = bits(record, 58, 58) if record is not None else 0
        edge_drop = kind == KIND_EDGE and self.open_count >= BIN_ENTRIES
        edge_load = (kind == KIND_EDGE and self.open_count < BIN_ENTRIES and self.bin_count < BIN_ENTRIES
                     and neb_write_ready)
        tile_take = kind == KIND_TILE and self.hold_count[bank] == 0
        line_take = kind == KIND_LINE_END and len(self.line_queue) < LINE_QUEUE and neb_write_ready
        pop = edge_drop or edge_load or tile_take or line_take or kind == KIND_EMPTY
        accept = rec_valid and self.rec_ready

        # Register update: ingress
        if pop:
            self.input_buffer.popleft()
        if edge_drop or edge_load or tile_take:
            lane.record(record)
        if line_take:
            self.line_queue.append(LineToken(lane.record(record)))
        if accept:
            self.input_buffer.append(rec_data)
        self.rec_ready = len(self.input_buffer) != INPUT_ENTRIES
        self.bin_count += edge_load - self.neb_read
        new_closed = self.new_readable + (self.closed_edges if self.closed_valid else 0)
        self.closed_valid = line_take
        self.closed_edges = self.open_count
        self.open_count = 0 if line_take else self.open_count + edge_load
        for which in (0, 1):
            self.hold_count[which] += (line_take and bank == which) - (self.release == which)

        # Register update: stepper, new-edge side (G2)
        new_available = self.new_level + self.new_capture
        active_available = self.active_level + self.active_capture
        self.new_level += (self.new_capture and not pop_new) - (pop_new and not self.new_capture)
        self.new_capture = self.new_pipe
        self.new_pipe = self.neb_read
        self.neb_pending = edge_load or (self.neb_pending and self.neb_read)
        self.neb_read = new_issue
        self.new_readable = new_closed - 1 if new_issue else new_closed
        self.new_reserved += new_issue - pop_new

        # Register update: stepper, active-edge side (G2)
        self.active_level += (self.active_capture and not pop_active) - (pop_active and not self.active_capture)
        self.active_capture = self.active_pipe
        self.active_pipe = self.active_stage
        self.active_stage = active_issue
        self.active_read_left = active_total - 1 if active_issue else active_total
        self.active_reserved += active_issue - pop_active

        # Register update: stepper, merge
        if pop_active:
            self.compare_valid = active_available >= 2 and new_available >= 1
        elif pop_new:
            self.compare_valid = active_available >= 1 and new_available >= 2
        else:
            self.compare_valid = active_available >= 1 and new_available >= 1
        current = self.current
        if start:
            token = self.line_queue.popleft()
            self.line_active = True
            self.current = token
            self.active_left = self.next_count
            self.new_left = token.new_edges
            self.active_done = self.next_count == 0
            self.new_done = token.new_edges == 0
            self.taken = 0
            self.cut = False
            self.order_position = 0
        else:
            self.line_active = self.line_active and not issue_marker
            self.active_done = self.active_done or (pop_active and self.active_left == 1)
            self.new_done = self.new_done or (pop_new and self.new_left == 1)
            self.active_left -= pop_active
            self.new_left -= pop_new
            self.cut = self.cut or (issue_edge and self.taken == LINE_EDGES - 1)
            self.taken += issue_edge
            self.order_position += pop_edge
        self.bank_ready = not start and (self.bank_ready or bank_done)
        self.credits = credits_next
        self.credit_ok = credits_next != 0

        # Register update: issue, step and write stages
        issued = self.issue
        if issued is not None and issued[0] == "e":
            self.next_count = issued[1].written
        self.write_marker = self.step_marker
        self.step_marker = issued is not None and issued[0] == "e"
        if start:
            self.issue = ("s", self.current)
        elif issue_marker:
            self.issue = ("e", current)
        elif issue_edge:
            self.issue = ("c", current)
        else:
            self.issue = None

        # Register update: bias unit, which frees a tile bank as a line-end marker leaves it
        before_out = self.bias[-2]
        self.release = before_out[1].bank if before_out is not None and before_out[0] == "e" else None
        self.bias = [issued] + self.bias[:-1]

        # Register update: crossing skid
        if head_free:
            if store_read:
                self.skid_head = self.skid_store.popleft()
                if bias_out is not None:
                    self.skid_store.append(bias_out)
            else:
                self.skid_head = bias_out
        elif bias_out is not None:
            self.skid_store.append(bias_out)
        self.credit = skid_pop

        # Register update: address checks against the groups stored now
        checks = []
        for address in (self.repeat_address, self.merger_address):
            single = True
            paired = True
            for group in range(GROUP_STORE):
                count = self.group_count[group]
                if self.group_valid[group] and count != 0:
                    distance = (self.group_top[group] - address) % RING_ENTRIES
                    single = single and not distance < count
                    paired = paired and not distance <= count
            checks.append([single, paired])
        self.clear = checks

        # Register update: line table
        result_state = list(self.slot_state)
        if self.pass_done:
            result_state[self.pass_done_line] = FAIL if self.pass_failed else DONE
        if start_repeat:
            result_state[self.repeat_slot] = PASS
        state = list(result_state)
        if open_line:
            state[self.table_tail] = PASS
        if merger_marker:
            state[self.table_head] = FREE
        head_next = (self.table_head + merger_marker) % LINE_SLOTS
        tail_next = (self.table_tail + open_line) % LINE_SLOTS
        free_next = self.free - allocate + self.released
        if close_line and close_slot == head_next:
            self.head_length = close_length
        else:
            self.head_length = self.slot_length[head_next]
        waiting_next = announce or (self.waiting and not open_line)
        need = skid_item[1].count if announce else self.waiting_length
        settled = all(value in (FREE, DONE) for value in self.slot_state)
        self.open_ready = waiting_next and (need <= self.free or settled) and self.slot_state[tail_next] == FREE
        self.ring_room = free_next != 0
        candidate = None
        for offset in range(LINE_SLOTS - 1, -1, -1):
            slot = (self.table_head + offset) % LINE_SLOTS
            if result_state[slot] == FAIL:
                candidate = slot
        repeat_slot = self.repeat_slot
        self.repeat_valid = candidate is not None
        self.repeat_slot = candidate if candidate is not None else 0
        self.released = release_entries
        self.slot_state = state
        self.table_head = head_next
        self.table_tail = tail_next
        self.free = free_next
        self.waiting = waiting_next
        if announce:
            self.waiting_length = skid_item[1].count

        # Register update: ring write side
        self.pass_done = group_last
        self.pass_failed = group_fail
        self.pass_done_line = merge_line
        cursor_base = self.pass_base if pass_first else self.write_cursor
        self.pass_base = self.slot_base[self.compare_tag[2]]
        if pass_first or group_valid:
            self.write_cursor = (cursor_base + (merge_count if group_valid else 0)) % RING_ENTRIES
        if retire:
            self.group_valid[self.group_head] = False
            self.group_head = (self.group_head + 1) % GROUP_STORE
            self.pair_index = 0
        elif writer_active:
            self.pair_index += 1
        if group_valid:
            tail = self.group_tail
            self.group_valid[tail] = True
            self.group_count[tail] = merge_count
            self.group_top[tail] = (cursor_base + merge_count - 1) % RING_ENTRIES
            self.group_tail = (tail + 1) % GROUP_STORE
        self.groups_stored += group_valid - retire
        self.group_credits += retire - group_reserve
        self.write_slot = not self.write_slot

        # Register update: network and block merge
        if self.compare_valid_stage:
            self.merge_tag = self.compare_tag
        self.merge_valid = self.compare_valid_stage
        if self.network[-1] is not None:
            self.compare_tag = self.network[-1]
        self.compare_valid_stage = self.network[-1] is not None
        self.network = [network_tag] + self.network[:-1]

        # Register update: line slots, written after the table has read them
        if open_line:
            self.slot_base[open_slot] = self.allocate_address
        if close_line:
            self.slot_token[close_slot] = skid_item[1]
            self.slot_length[close_slot] = close_length
            skid_item[1].pass_count = 0
        if allocate:
            self.allocate_address = (self.allocate_address + 1) % RING_ENTRIES

        # Register update: collector
        slot_line = self.slot_line
        slot_end = self.slot_end
        if collector_launch or accept_count or accept_end:
            self.slot_count = slot_base + accept_count
            self.slot_end = accept_end
        if fresh:
            self.slot_line = fresh_line
            self.slot_first = True
            self.slot_held = 0
        elif collector_launch and block_due:
            self.slot_first = False
            self.slot_held = held_after
        self.recent_block = collector_launch and block_due
        if collector_launch and block_due and slot_end:
            self.trailer = (slot_line, held_after)
        elif trailer_launch:
            self.trailer = None
        if take_repeat:
            self.repeat_buffer.popleft()

        # Register update: pass
        if start_repeat:
            self.pass_active = True
            self.pass_repeat = True
            self.pass_fresh = True
            self.pass_line = repeat_slot
        elif take_skid and not self.pass_active:
            self.pass_active = not skid_marker
            self.pass_repeat = False
            self.pass_fresh = False
            self.pass_line = open_slot
            self.pass_length = 1
        elif take_skid:
            if skid_marker:
                self.pass_active = False
            else:
                self.pass_length += 1
        elif take_repeat:
            self.pass_fresh = False
            if accept_end:
                self.pass_active = False
                self.pass_repeat = False

        # Register update: repeat and merger readers, reads back three edges after the request
        returned = self.pending[-1]
        if repeat_issue:
            request = ("r", repeat_pair, repeat_last)
        elif merger_issue:
            request = ("m", head_token, self.merger_index, merger_pair)
        elif merger_marker:
            request = ("e", head_token)
        else:
            request = None
        self.pending = [request] + self.pending[:-1]
        if returned is not None:
            if returned[0] == "r":
                self.repeat_buffer.append((returned[1], returned[2]))
            elif returned[0] == "m":
                self.merger_buffer.append((returned[1], returned[2], returned[3], False))
            else:
                self.merger_buffer.append((returned[1], 0, False, True))
        self.repeat_reserved += repeat_issue - take_repeat
        self.repeat_loaded = start_repeat
        if start_repeat:
            self.repeat_busy = True
            self.repeat_address = repeat_base
            self.repeat_left = repeat_length
        elif repeat_issue:
            self.repeat_address = (self.repeat_address + 2) % RING_ENTRIES
            self.repeat_left -= 2
            if repeat_last:
                self.repeat_busy = False
        if merger_marker:
            self.merger_index = 0
        elif merger_issue:
            self.merger_index += 2
            self.merger_address = (self.merger_address + (2 if merger_pair else 1)) % RING_ENTRIES

        # Register update: output word
        if out_load:
            self.out_valid = out_next is not None
            if out_next is not None:
                self.out_item = out_next
                self.merger_half = not merger_pop
        if merger_pop:
            self.merger_buffer.popleft()
        self.merger_reserved += (merger_issue or merger_marker) - merger_pop

        # Register update: span merger
        if take_marker:
            self.end_pending = item[1]
        elif self.merger_ready:
            self.end_pending = None
        spare_valid_next = not port_free and (self.spare_valid or self.emit_valid)
        line_done = port_take and bool(self.span_data >> 47)
        if port_free:
            if self.spare_valid:
                self.span_valid = True
                self.span_data = self.spare_data
            else:
                self.span_valid = self.emit_valid
                if self.emit_valid:
                    self.span_data = self.emit_data
        if not port_free and self.emit_valid and not self.spare_valid:
            self.spare_data = self.emit_data
        self.spare_valid = spare_valid_next
        self.emit_valid = emit_valid_next
        self.emit_data = emit_data_next
        self.merger_ready = not emit_valid_next or not spare_valid_next
        self.line_done = line_done


# Testbench processes

OP_SETUP = 0x01
OP_RECORD = 0x02
OP_CFG = 0x04
OP_IDLE = 0x07
OP_READY = 0x08
OP_WAIT_LINES = 0x09
OP_RESET = 0x0A
OP_RESUME = 0x0B
OP_END = 0xFF

# The bench judges outputs from this many cycles after rst_n is sampled low
RESET_REACH = 5
START_RESET = 12
START_SETTLE = 4
ACK_TIMEOUT = 64
QUIET_CYCLES = 200


class LaneBench:
    """The lane testbench's drivers, cycle for cycle, around the lane's cycle model."""

    def __init__(self, commands, limit=None):
        self.commands = commands
        self.limit = limit
        self.lane = LaneCycles()
        self.cycle = 0
        self.rst_n = False
        self.rec_valid = False
        self.rec_data = 0
        self.cfg_req = False
        self.cfg_write = False
        self.cfg_addr = 0
        self.cfg_wdata = 0
        self.span_ready = False
        self.abort = False
        self.reset_requested = None
        self.reset_start = -1
        self.resets_done = 0
        self.skip_pending = False
        self.lines_taken = 0
        self.finished = False
        self.ready_mode = 0
        self.ready_low = 1
        self.ready_period = 2
        self.ready_count = 0
        self.ready_until = 0
        self.burst_length = 0
        self.lfsr = 1
        self.timeline = []

    # Falling-edge checker: span_ready and the spans taken

    def drive_ready(self):
        if self.ready_mode == 0:
            self.span_ready = True
        elif self.ready_mode == 1:
            self.span_ready = False
        elif self.ready_mode == 2:
            feedback = ((self.lfsr >> 15) ^ (self.lfsr >> 13) ^ (self.lfsr >> 12) ^ (self.lfsr >> 10)) & 1
            self.lfsr = ((self.lfsr << 1) | feedback) & 0xFFFF
            if self.ready_count == 0:
                self.burst_length = 1 + self.lfsr % self.ready_low
                self.ready_count = self.ready_period
            self.ready_count -= 1
            self.span_ready = self.ready_period - self.ready_count > self.burst_length
        else:
            self.span_ready = self.cycle >= self.ready_until

    def checker(self):
        self.drive_ready()
        if self.resets_done == 0 and self.cycle < self.reset_start + RESET_REACH - 1:
            return
        if self.skip_pending and self.cycle >= self.reset_start + RESET_REACH - 1:
            self.lines_taken = 0
            self.skip_pending = False
        rec_ready, span_valid, span_data, line_done, cfg_ack = self.lane.outputs()
        if span_valid and self.span_ready and span_data >> 47:
            self.lines_taken += 1

    # Reset process

    def reset_process(self):
        while True:
            while self.reset_requested is None:
                yield
            delay, width = self.reset_requested
            self.reset_requested = None
            for _ in range(delay):
                yield
            self.rst_n = False
            self.reset_start = self.cycle + 1
            self.abort = True
            self.skip_pending = True
            for _ in range(width):
                yield
            self.rst_n = True
            self.resets_done += 1

    # Command interpreter

    def interpreter(self):
        self.reset_start = 0
        for _ in range(START_RESET):
            yield
        self.rst_n = True
        self.resets_done = 1
        resumed = 1
        for _ in range(START_SETTLE):
            yield

        for word in self.commands:
            op = word >> 88
            arg = (word >> 64) & 0xFFFFFF
            payload = word & ((1 << 64) - 1)
            if self.abort and op != OP_RESUME:
                continue
            if op != OP_RECORD:
                self.rec_valid = False
            if op == OP_RECORD:
                self.rec_valid = True
                self.rec_data = payload
                while True:
                    taken = self.lane.outputs()[0]
                    yield
                    if self.abort:
                        self.rec_valid = False
                        break
                    if taken:
                        break
            elif op == OP_CFG:
                self.cfg_req = True
                self.cfg_write = bool(arg >> 10 & 1)
                self.cfg_addr = arg & 0x3FF
                self.cfg_wdata = payload & 0xFFFFFFFF if self.cfg_write else 0
                sent = self.cycle
                yield
                self.cfg_req = False
                aborted = False
                while True:
                    if self.abort:
                        aborted = True
                        break
                    if self.lane.outputs()[4] or self.cycle - sent >= ACK_TIMEOUT:
                        break
                    yield
                if not aborted:
                    yield
            elif op == OP_IDLE:
                for _ in range(arg):
                    yield
                    if self.abort:
                        break
            elif op == OP_READY:
                self.ready_mode = payload & 3
                self.ready_low = (arg >> 8) & 0xFF or 1
                self.ready_period = (arg >> 16) & 0xFF or 2
                self.ready_count = 0
                self.ready_until = self.cycle + (payload >> 32)
                self.lfsr = (payload >> 16) & 0xFFFF or 1
            elif op == OP_WAIT_LINES:
                while self.lines_taken < (payload & 0xFFFFFFFF):
                    yield
                    if self.abort:
                        break
            elif op == OP_RESET:
                self.reset_requested = (arg & 0xFFFF, payload & 0xFFFFFFFF)
            elif op == OP_RESUME:
                while self.resets_done <= resumed:
                    yield
                resumed = self.resets_done
                self.abort = False
            elif op == OP_END:
                break
        self.finished = True
        while True:
            yield

    # Run

    def run(self):
        """Outputs seen at each falling edge, as (cycle, outputs) wherever they change."""
        processes = [self.reset_process(), self.interpreter()]
        for process in processes:
            next(process)
        last = None
        quiet = 0
        while True:
            self.lane.clock(self.rst_n, self.rec_valid, self.rec_data, self.cfg_req, self.cfg_write, self.cfg_addr,
                            self.cfg_wdata, self.span_ready)
            self.cycle += 1
            self.checker()
            for process in processes:
                next(process)
            rec_ready, span_valid, span_data, line_done, cfg_ack = self.lane.outputs()
            seen = (rec_ready, span_valid, span_data if span_valid else 0, line_done, cfg_ack)
            if seen != last:
                self.timeline.append((self.cycle, seen))
                last = seen
                quiet = 0
            else:
                quiet += 1
            if self.finished and quiet > QUIET_CYCLES and self.lane_idle():
                return self.timeline
            if self.limit is not None and self.cycle > self.limit:
                raise RuntimeError("the run passes its limit of %d cycles" % self.limit)

    def lane_idle(self):
        lane = self.lane
        return (not lane.input_buffer and not lane.line_queue and not lane.line_active and lane.skid_head is None
                and not lane.span_valid and not lane.out_valid and all(state == FREE for state in lane.slot_state))
