/* Issue cycle kernel */
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

#define LANES 12
#define LANE_CYCLES 8
#define BANKS 16
#define ISSUE_WIDTH 2
#define LINE_BYTES 64
#define EDGES_PER_LINE 16
#define BLOCK_LINES 1024
#define WORDS_PER_LINE 8
#define MAX_WINDOW 64
#define NONE (-1)
#define NEVER ((int64_t)1 << 62)
#define BURST 8
#define ROUND 4
#define SDR_CYCLES 16
#define CORE_CYCLES 9
#define SDRAM_BANKS 4
#define CHECKPOINT_SLOT_LINES 32
#define RING 1024

enum { CLIENT_TABLE, CLIENT_EDGE, CLIENT_USER, CLIENT_ITEM, CLIENT_HOST, CLIENT_CHECKPOINT, CLIENTS };
enum { STAT_READ, STAT_WRITE, STAT_REFRESH, STAT_ROUNDS };
enum { STALL_EMPTY, STALL_CREDIT, STALL_LANE, STALL_GATE, STALL_AGED, STALL_NONE, STALL_SINGLE };

/* field order must match _STRUCT_FIELDS in cyclemodel.py */
typedef struct {
    int64_t window, age_bound, boundary, refresh, flag_queue, frame_records;
    int64_t reserve_markers, result_latency;
    int64_t fold_cycles, checkpoint_lines, edge_queue, edge_ring, loader_lines;
    int64_t request_registers, return_registers, queue_registers, user_yields, item_head;
    int64_t r_rcd, r_rp, r_ras, r_rc, r_rrd, r_rfc, r_burst, r_write_pre, r_turn;
    int64_t refresh_interval, request_crossing, return_crossing;
    int64_t host_header_cycles, host_first_beat, host_beat_cycles, host_next_request, host_reply_cycles;
    int64_t read_next_request;
    int64_t checkpoint_first_beat, checkpoint_beat_cycles;
    int64_t frame_lines, frame_num, frame_den, refresh_line, refresh_lines, checkpoint_line, table_line;
    int64_t link_num, link_den;
    int64_t max_cycles, stall_limit, n, tiles, want_trace, user_loads, item_loads;
    int64_t ready0_n, ready1_n, enable_n, valid_n, cycles, trace_len, error;
    const int32_t *user, *item;
    const uint8_t *ucopy, *icopy;
    const int32_t *tile;
    const uint8_t *flagged;
    const int64_t *tile_count, *edge_line, *tile_first_entry;
    const int64_t *user_load_tile, *user_load_of_tile, *user_prev_tile, *user_pace_first, *user_first_line;
    const int64_t *item_load_tile, *item_load_of_tile, *item_prev_tile, *item_pace_first, *item_first_line;
    const int64_t *ready0, *ready1, *enable, *valid;
    int64_t *tile_first, *tile_last, *stalls, *user_done, *item_done, *trace, *grants;
} sim_t;

typedef struct {
    const int64_t *load_tile, *load_of_tile, *prev_tile, *pace_first, *first_line;
    int64_t *done;
    int64_t loads, active, next, issued, buffered, inflight, word, written;
} loader_t;

/* one SDRAM channel: hub arbiter, request FIFO and controller */
typedef struct {
    int64_t client, line, write, command, beats, value;
} request_t;

typedef struct {
    int64_t client, line, write, ready, value;
} line_t;

typedef struct {
    int64_t when, client, value;
} done_t;

typedef struct {
    request_t fifo[RING];
    int64_t fifo_head, fifo_count;
    line_t queue[2];
    int64_t queue_count;
    done_t done[RING], arriving[RING];
    int64_t done_head, done_count, arriving_head, arriving_count, port_free;
    int64_t burst, open[SDRAM_BANKS], row[SDRAM_BANKS];
    int64_t act_at[SDRAM_BANKS], pre_at[SDRAM_BANKS], rw_at[SDRAM_BANKS];
    int64_t rrd_at, read_at, write_at;
    int64_t refresh_due, pending, room_from, intake_free, open_at, last;
} channel_t;

static int64_t sdr_after(int64_t core_cycle)
{
    return (SDR_CYCLES * core_cycle + CORE_CYCLES - 1) / CORE_CYCLES;
}

static int64_t core_after(int64_t sdr_cycle)
{
    return (CORE_CYCLES * sdr_cycle + SDR_CYCLES - 1) / SDR_CYCLES;
}

static void channel_activate(const sim_t *p, channel_t *ch, int64_t R, int64_t bank, int64_t row)
{
    ch->open[bank] = 1;
    ch->row[bank] = row;
    ch->rw_at[bank] = R + p->r_rcd;
    ch->pre_at[bank] = R + p->r_ras;
    ch->act_at[bank] = R + p->r_rc;
    ch->rrd_at = R + p->r_rrd;
}

static void channel_precharge(const sim_t *p, channel_t *ch, int64_t R, int64_t bank)
{
    ch->open[bank] = 0;
    ch->act_at[bank] = R + p->r_rp;
}

static int channel_burst(const sim_t *p, channel_t *ch, int64_t R, int64_t bank)
{
    line_t *head = &ch->queue[0];
    int64_t write = head->write;
    ch->pre_at[bank] = R + (write ? p->r_write_pre : p->r_burst);
    ch->read_at = R + p->r_burst;
    ch->write_at = R + (write ? p->r_burst : p->r_turn);
    p->grants[CLIENTS + (write ? STAT_WRITE : STAT_READ)]++;
    if (ch->burst == 0) {
        ch->burst = 1;
        return 0;
    }
    ch->burst = 0;
    if (ch->done_count == RING)
        return 1;
    done_t *d = &ch->done[(ch->done_head + ch->done_count++) % RING];
    d->when = core_after(ROUND * R + p->return_crossing);
    d->client = head->client;
    d->value = head->value;
    ch->queue[0] = ch->queue[1];
    ch->queue_count--;
    ch->room_from = ROUND * R + 2;
    return 0;
}

/* A read enters the queue two clk_sdr cycles after it is taken, a write two
   cycles after its eighth beat, and a line is chosen only from the round
   after a phase 2 that saw it. */
static void channel_intake(channel_t *ch, int64_t R)
{
    while (ch->queue_count < 2 && ch->fifo_count) {
        request_t *e = &ch->fifo[ch->fifo_head];
        int64_t take = ch->room_from;
        if (ch->intake_free > take)
            take = ch->intake_free;
        if (e->command > take)
            take = e->command;
        if (take > ROUND * R + ROUND - 1)
            break;
        int64_t valid = take;
        if (e->write)
            valid = take + BURST > e->beats ? take + BURST : e->beats;
        valid += 2;
        ch->intake_free = valid;
        line_t *q = &ch->queue[ch->queue_count++];
        q->client = e->client;
        q->line = e->line;
        q->write = e->write;
        q->ready = (valid + 2 + ROUND - 1) / ROUND;
        q->value = e->value;
        ch->fifo_head = (ch->fifo_head + 1) % RING;
        ch->fifo_count--;
    }
}

static int channel_step(const sim_t *p, channel_t *ch, int64_t R)
{
    int64_t b;
    if (!ch->pending && ROUND * R > ch->refresh_due) {
        ch->pending = 1;
        ch->refresh_due += p->refresh_interval + 1;
    }
    p->grants[CLIENTS + STAT_ROUNDS]++;
    line_t *head = ch->queue_count && ch->queue[0].ready <= R ? &ch->queue[0] : NULL;
    line_t *after = head && ch->queue_count > 1 && ch->queue[1].ready <= R ? &ch->queue[1] : NULL;

    /* refresh once the line in progress is out */
    if (ch->pending && ch->burst == 0) {
        int any_open = 0, pre_ok = 1, act_ok = 1;
        for (b = 0; b < SDRAM_BANKS; b++) {
            any_open |= ch->open[b] != 0;
            if (ch->open[b] && ch->pre_at[b] > R)
                pre_ok = 0;
            if (ch->act_at[b] > R)
                act_ok = 0;
        }
        if (any_open) {
            if (pre_ok)
                for (b = 0; b < SDRAM_BANKS; b++)
                    channel_precharge(p, ch, R, b);
        } else if (act_ok) {
            ch->pending = 0;
            for (b = 0; b < SDRAM_BANKS; b++)
                ch->act_at[b] = R + p->r_rfc;
            p->grants[CLIENTS + STAT_REFRESH]++;
        }
        channel_intake(ch, R);
        return 0;
    }

    /* serve the head line */
    int chosen = 0;
    if (head) {
        int64_t bank = (head->line >> 5) & 3, row = head->line >> 7;
        if (ch->open[bank] && ch->row[bank] == row) {
            if (ch->rw_at[bank] <= R && (head->write ? ch->write_at : ch->read_at) <= R) {
                chosen = 1;
                if (channel_burst(p, ch, R, bank))
                    return 1;
            }
        } else if (ch->open[bank]) {
            if (ch->pre_at[bank] <= R) {
                chosen = 1;
                channel_precharge(p, ch, R, bank);
            }
        } else if (ch->act_at[bank] <= R && ch->rrd_at <= R) {
            chosen = 1;
            channel_activate(p, ch, R, bank, row);
        }
    }

    /* open the next line's bank during the head line's bursts */
    if (!chosen && after && !ch->pending) {
        int64_t bank = (after->line >> 5) & 3, row = after->line >> 7;
        if (bank != ((head->line >> 5) & 3) && !(ch->open[bank] && ch->row[bank] == row)) {
            if (ch->open[bank]) {
                if (ch->pre_at[bank] <= R)
                    channel_precharge(p, ch, R, bank);
            } else if (ch->act_at[bank] <= R && ch->rrd_at <= R) {
                channel_activate(p, ch, R, bank, row);
            }
        }
    }
    channel_intake(ch, R);
    return 0;
}

static int loader_room(const loader_t *s, int64_t loader_lines)
{
    return s->active != NONE && s->issued < BLOCK_LINES && s->buffered + s->inflight < loader_lines;
}

static int loader_wants(const loader_t *s, int64_t loader_lines, int64_t tiles_begun)
{
    if (!loader_room(s, loader_lines))
        return 0;
    if (s->pace_first[s->active] != NONE) {
        int64_t first = s->pace_first[s->active];
        int64_t span = s->load_tile[s->active] - first;
        int64_t begun = tiles_begun - first;
        if (begun < 0)
            begun = 0;
        if (begun > span)
            begun = span;
        return s->issued * span < BLOCK_LINES * begun;
    }
    return 1;
}

int sim_run(sim_t *p)
{
    const int64_t n = p->n, W = p->window, tiles = p->tiles;
    int64_t *tile_started = calloc(tiles ? tiles : 1, sizeof(int64_t));
    int64_t *total_lines = calloc(tiles ? tiles : 1, sizeof(int64_t));
    int64_t *result_count = calloc(p->result_latency + 1, sizeof(int64_t));
    int64_t *result_flags = calloc(p->result_latency + 1, sizeof(int64_t));
    channel_t *channels = calloc(2, sizeof(channel_t));
    uint8_t *queue_rows = calloc(n + tiles + 1, 1);
    int64_t *queue_order = calloc(n + 1, sizeof(int64_t));
    if (!tile_started || !total_lines || !result_count || !result_flags || !channels || !queue_rows ||
        !queue_order) {
        p->error = 1;
        free(tile_started);
        free(total_lines);
        free(result_count);
        free(result_flags);
        free(channels);
        free(queue_rows);
        free(queue_order);
        return 2;
    }
    int status = 0;
    int64_t i;

    /* issue state */
    int64_t win_entry[MAX_WINDOW], win_cycle[MAX_WINDOW], win_len = 0;
    int64_t user_end[BANKS] = {0}, item_end[BANKS] = {0};
    int64_t lane_last[LANES];
    for (i = 0; i < LANES; i++)
        lane_last[i] = -LANE_CYCLES;
    int64_t pointer = 0, queue_head = 0, queue_tail = p->boundary ? 0 : n, started = 0;
    int64_t trace_len = 0;

    /* trace-mode inputs */
    int64_t ready_at[2] = {0, 0}, enable_at = 0, valid_at = 0;
    int64_t tile_ready[2] = {1, 1}, issue_enable = 1, queue_valid = 1;

    /* boundary state */
    int64_t in_flight = 0, flag_count = 0, link_acc = 0, frame_left = 0;
    int64_t frame_cost = p->frame_records * p->link_den;
    int64_t pending_markers = 0, next_round = 0;
    int64_t reads_done = 0, results_done = 0, fold_done = 0, fold_end = NONE;
    int64_t ckpt_tail = 0, ckpt_done = 0, ckpt_issued = 0, ckpt_acked = 0;
    int64_t fetch_tile = 0, fetch_line = 0, fetch_inflight = 0, tiles_begun = 0, head_tile = 0, table_state = 0;
    int64_t rows_head = 0, rows_tail = 0, memory_edges = 0, ring_count = 0, presented = 0;
    int64_t pending_row = 0, landing_row = 0;
    int64_t frames_arrived = 0, frames_done = 0, next_frame = p->frame_num / p->frame_den;
    int64_t host_frame = NONE, host_line = 0, host_outstanding = 0;
    int64_t request_line[CLIENTS], request_write[CLIENTS], request_seen[CLIENTS], client_ready[CLIENTS];
    int64_t client_free[CLIENTS], tie_break = 0;
    for (i = 0; i < CLIENTS; i++) {
        request_line[i] = request_write[i] = client_ready[i] = client_free[i] = 0;
        request_seen[i] = NONE;
    }
    for (i = 0; i < 2; i++) {
        channels[i].refresh_due = p->refresh_interval;
        channels[i].last = NONE;
    }
    loader_t side[2];
    memset(side, 0, sizeof(side));
    for (i = 0; i < 2; i++) {
        side[i].active = NONE;
        side[i].load_tile = i ? p->item_load_tile : p->user_load_tile;
        side[i].load_of_tile = i ? p->item_load_of_tile : p->user_load_of_tile;
        side[i].prev_tile = i ? p->item_prev_tile : p->user_prev_tile;
        side[i].pace_first = i ? p->item_pace_first : p->user_pace_first;
        side[i].first_line = i ? p->item_first_line : p->user_first_line;
        side[i].done = i ? p->item_done : p->user_done;
        side[i].loads = i ? p->item_loads : p->user_loads;
    }
    loader_t *user_side = &side[0], *item_side = &side[1];
    if (p->boundary)
        for (i = 0; i < tiles; i++)
            total_lines[i] = (p->tile_count[i] + EDGES_PER_LINE - 1) / EDGES_PER_LINE;

    int64_t cycle = 0, last_start = 0;
    while (started < n) {
        int enable;
        if (cycle >= p->max_cycles || cycle - last_start > p->stall_limit) {
            status = 1;
            break;
        }

        if (p->boundary) {
            /* land results */
            int64_t slot = cycle % (p->result_latency + 1);
            in_flight -= result_count[slot];
            flag_count += result_flags[slot];
            result_count[slot] = 0;
            result_flags[slot] = 0;

            /* pass returned lines to their clients a word a cycle, one line
               at a time to each client; two channels that would start a line
               to one client in the same cycle take turns, channel 1 first */
            int64_t wants[2] = {NONE, NONE};
            for (i = 0; i < 2; i++) {
                channel_t *ch = &channels[i];
                if (!ch->done_count || ch->port_free > cycle)
                    continue;
                done_t *d = &ch->done[ch->done_head];
                if (d->client == CLIENT_HOST || d->client == CLIENT_CHECKPOINT) {
                    if (d->when <= cycle) {
                        done_t *a = &ch->arriving[(ch->arriving_head + ch->arriving_count++) % RING];
                        a->when = cycle + p->return_registers;
                        a->client = d->client;
                        a->value = d->value;
                        ch->port_free = cycle + 1;
                        ch->done_head = (ch->done_head + 1) % RING;
                        ch->done_count--;
                    }
                } else if (d->when - WORDS_PER_LINE + 1 <= cycle && client_free[d->client] <= cycle) {
                    wants[i] = d->client;
                }
            }
            if (wants[0] != NONE && wants[0] == wants[1]) {
                wants[tie_break] = NONE;
                tie_break ^= 1;
            }
            for (i = 0; i < 2; i++) {
                channel_t *ch = &channels[i];
                if (wants[i] == NONE)
                    continue;
                done_t *d = &ch->done[ch->done_head];
                done_t *a = &ch->arriving[(ch->arriving_head + ch->arriving_count++) % RING];
                a->when = cycle + p->return_registers + (d->client == CLIENT_EDGE ? p->queue_registers : 0);
                a->client = d->client;
                a->value = d->value;
                ch->port_free = client_free[d->client] = cycle + WORDS_PER_LINE;
                ch->done_head = (ch->done_head + 1) % RING;
                ch->done_count--;
            }

            /* deliver read lines and write acknowledges */
            for (i = 0; i < 2; i++) {
                channel_t *ch = &channels[i];
                while (ch->arriving_count && ch->arriving[ch->arriving_head].when <= cycle) {
                    done_t *d = &ch->arriving[ch->arriving_head];
                    ch->arriving_head = (ch->arriving_head + 1) % RING;
                    ch->arriving_count--;
                    if (d->client == CLIENT_TABLE) {
                        table_state = 2;
                    } else if (d->client == CLIENT_EDGE) {
                        int64_t k, first = d->value >> 5, count = d->value & 31;
                        for (k = 0; k < count; k++)
                            queue_order[queue_tail + k] = first + k;
                        queue_tail += count;
                        memory_edges += count;
                        for (k = 0; k < count / 2; k++)
                            queue_rows[rows_tail++] = 2;
                        if (count % 2)
                            queue_rows[rows_tail++] = 1;
                        fetch_inflight--;
                    } else if (d->client == CLIENT_ITEM || d->client == CLIENT_USER) {
                        loader_t *s = d->client == CLIENT_ITEM ? item_side : user_side;
                        s->buffered++;
                        s->inflight--;
                    } else if (d->client == CLIENT_HOST) {
                        host_outstanding--;
                    } else if (++ckpt_acked == p->checkpoint_lines) {
                        ckpt_done++;
                        ckpt_issued = ckpt_acked = 0;
                        flag_count++;
                        pending_markers--;
                    }
                }
            }

            /* write one word per loader */
            for (i = 0; i < 2; i++) {
                loader_t *s = &side[i];
                if (s->buffered && ++s->word == WORDS_PER_LINE) {
                    s->word = 0;
                    s->buffered--;
                    if (++s->written == BLOCK_LINES) {
                        s->done[s->active] = cycle;
                        s->active = NONE;
                        s->next++;
                    }
                }
            }

            if (flag_count > p->flag_queue) {
                status = 3;
                break;
            }

            /* drain the flag queue a frame at a time */
            link_acc += p->link_num;
            if (frame_left == 0 && link_acc >= frame_cost) {
                link_acc -= frame_cost;
                if (link_acc > frame_cost)
                    link_acc = frame_cost;
                frame_left = p->frame_records;
            }
            if (frame_left) {
                if (flag_count) {
                    flag_count--;
                    frame_left--;
                } else {
                    frame_left = 0;
                }
            }

            /* track reads, results and folds */
            while (reads_done < tiles && tile_started[reads_done] == p->tile_count[reads_done] &&
                   p->tile_last[reads_done] + LANE_CYCLES <= cycle)
                reads_done++;
            while (results_done < tiles && tile_started[results_done] == p->tile_count[results_done] &&
                   p->tile_last[results_done] + p->result_latency <= cycle)
                results_done++;
            if (fold_end != NONE && cycle >= fold_end) {
                ckpt_tail++;
                fold_done++;
                fold_end = NONE;
            }
            if (fold_end == NONE && fold_done < results_done)
                fold_end = cycle + p->fold_cycles;

            /* start loads whose copy is free, an item load once its tile is the head */
            for (i = 0; i < 2; i++) {
                loader_t *s = &side[i];
                if (i == 1 && p->item_head && s->next < s->loads && s->load_tile[s->next] > 0) {
                    int64_t head = s->load_tile[s->next] - 1;
                    if (!(user_side->done[user_side->load_of_tile[head]] < cycle &&
                          s->done[s->load_of_tile[head]] < cycle))
                        continue;
                }
                if (s->active == NONE && s->next < s->loads && s->prev_tile[s->next] < reads_done) {
                    s->active = s->next;
                    s->issued = 0;
                    s->written = 0;
                }
            }

            /* release tiles */
            while (head_tile < tiles && user_side->done[user_side->load_of_tile[head_tile]] < cycle &&
                   item_side->done[item_side->load_of_tile[head_tile]] < cycle)
                head_tile++;

            /* receive refresh frames and hand them to the frame handler */
            if (p->refresh) {
                while (next_frame <= cycle) {
                    frames_arrived++;
                    next_frame = (frames_arrived + 1) * p->frame_num / p->frame_den;
                }
                if (host_frame != NONE && host_line == p->frame_lines && host_outstanding == 0) {
                    host_frame = NONE;
                    frames_done++;
                    client_ready[CLIENT_HOST] = cycle + p->host_reply_cycles;
                }
                if (host_frame == NONE && frames_done < frames_arrived && cycle >= client_ready[CLIENT_HOST]) {
                    host_frame = frames_done;
                    host_line = 0;
                    client_ready[CLIENT_HOST] = cycle + p->host_header_cycles;
                }
            }

            enable = p->flag_queue - flag_count >=
                     in_flight + (p->reserve_markers ? pending_markers : 0) + ISSUE_WIDTH;
        } else {
            while (ready_at[0] < p->ready0_n && p->ready0[2 * ready_at[0]] <= cycle)
                tile_ready[0] = p->ready0[2 * ready_at[0]++ + 1];
            while (ready_at[1] < p->ready1_n && p->ready1[2 * ready_at[1]] <= cycle)
                tile_ready[1] = p->ready1[2 * ready_at[1]++ + 1];
            while (enable_at < p->enable_n && p->enable[2 * enable_at] <= cycle)
                issue_enable = p->enable[2 * enable_at++ + 1];
            while (valid_at < p->valid_n && p->valid[2 * valid_at] <= cycle)
                queue_valid = p->valid[2 * valid_at++ + 1];
            enable = issue_enable == 1;
        }

        /* pick up to two entries */
        int64_t picks[ISSUE_WIDTH], npicks = 0;
        if (win_len == 0) {
            p->stalls[STALL_EMPTY]++;
        } else if (!enable) {
            p->stalls[STALL_CREDIT]++;
        } else if (cycle - lane_last[pointer] < LANE_CYCLES) {
            p->stalls[STALL_LANE]++;
        } else {
            int64_t slot = cycle & (BANKS - 1);
            int aged = cycle - win_cycle[0] - 1 >= p->age_bound;
            int next_busy = cycle - lane_last[(pointer + 1) % LANES] < LANE_CYCLES;
            int64_t limit = aged ? 1 : win_len;
            int64_t pos;
            int oldest_released = 1;
            for (pos = 0; pos < limit; pos++) {
                int64_t e = win_entry[pos];
                int64_t t = p->tile[e];
                int released;
                if (p->boundary)
                    released = user_side->done[user_side->load_of_tile[t]] < cycle &&
                               item_side->done[item_side->load_of_tile[t]] < cycle;
                else
                    released = tile_ready[t & 1] == 1;
                if (pos == 0)
                    oldest_released = released;
                if (!released)
                    continue;
                if (user_end[(p->user[e] - slot) & 15] > cycle || item_end[(p->item[e] - slot) & 15] > cycle)
                    continue;
                if (npicks == 0) {
                    picks[npicks++] = pos;
                    if (aged || next_busy)
                        break;
                    continue;
                }
                int64_t q = win_entry[picks[0]];
                if ((p->user[e] & 15) == (p->user[q] & 15) &&
                    !(p->user[e] == p->user[q] && p->ucopy[e] == p->ucopy[q]))
                    continue;
                if ((p->item[e] & 15) == (p->item[q] & 15) &&
                    !(p->item[e] == p->item[q] && p->icopy[e] == p->icopy[q]))
                    continue;
                picks[npicks++] = pos;
                break;
            }
            if (npicks == 0)
                p->stalls[!oldest_released ? STALL_GATE : aged ? STALL_AGED : STALL_NONE]++;
            else if (npicks == 1 && !aged && next_busy)
                p->stalls[STALL_SINGLE]++;
        }

        /* start the picks */
        int64_t free_slots = W - win_len, flagged_now = 0, port;
        for (port = 0; port < npicks; port++) {
            int64_t e = win_entry[picks[port]];
            int64_t lane = (pointer + port) % LANES;
            int64_t t = p->tile[e];
            lane_last[lane] = cycle;
            user_end[(p->user[e] - cycle) & 15] = cycle + LANE_CYCLES;
            item_end[(p->item[e] - cycle) & 15] = cycle + LANE_CYCLES;
            if (tile_started[t] == 0) {
                p->tile_first[t] = cycle;
                if (p->boundary)
                    pending_markers++;
            }
            tile_started[t]++;
            p->tile_last[t] = cycle;
            flagged_now += p->flagged[e];
            if (p->want_trace) {
                p->trace[4 * trace_len + 0] = cycle;
                p->trace[4 * trace_len + 1] = port;
                p->trace[4 * trace_len + 2] = lane;
                p->trace[4 * trace_len + 3] = e;
                trace_len++;
            }
        }
        for (port = npicks - 1; port >= 0; port--) {
            for (i = picks[port]; i + 1 < win_len; i++) {
                win_entry[i] = win_entry[i + 1];
                win_cycle[i] = win_cycle[i + 1];
            }
            win_len--;
        }
        pointer = (pointer + npicks) % LANES;
        started += npicks;
        if (npicks)
            last_start = cycle;
        if (p->boundary && npicks) {
            int64_t slot = (cycle + p->result_latency) % (p->result_latency + 1);
            in_flight += npicks;
            result_count[slot] = npicks;
            result_flags[slot] = flagged_now;
        }

        /* fill from the edge queue */
        int64_t take = 0, limit = free_slots < ISSUE_WIDTH ? free_slots : ISSUE_WIDTH;
        if (p->boundary) {
            if (presented < limit)
                limit = presented;
            while (take < limit && p->tile[queue_order[queue_head + take]] < fold_done + 2)
                take++;

            /* refill the edge queue's output ring a row of two edges at a time */
            int64_t count_next = ring_count - take + landing_row;
            int64_t committed = ring_count + landing_row + (pending_row ? 2 : 0);
            memory_edges -= pending_row;
            landing_row = pending_row;
            pending_row = rows_head < rows_tail && committed <= p->edge_ring - 2 ? queue_rows[rows_head++] : 0;
            ring_count = count_next;
            presented = count_next < ISSUE_WIDTH ? count_next : ISSUE_WIDTH;
        } else if (queue_valid) {
            take = n - queue_head < limit ? n - queue_head : limit;
        }
        for (i = 0; i < take; i++) {
            win_entry[win_len] = p->boundary ? queue_order[queue_head] : queue_head;
            queue_head++;
            win_cycle[win_len] = cycle;
            win_len++;
        }

        if (p->boundary) {
            /* raise the clients' requests */
            int64_t client;
            for (client = 0; client < CLIENTS; client++) {
                if (request_seen[client] != NONE || cycle < client_ready[client])
                    continue;
                int64_t line = NONE, write = 0;
                if (client == CLIENT_TABLE) {
                    if (table_state == 0)
                        line = p->table_line;
                } else if ((client == CLIENT_EDGE || client == CLIENT_USER || client == CLIENT_ITEM) &&
                           table_state != 2) {
                    continue;
                } else if (client == CLIENT_EDGE) {
                    if (fetch_tile < tiles &&
                        memory_edges + EDGES_PER_LINE * (fetch_inflight + 1) <= p->edge_queue)
                        line = p->edge_line[fetch_tile] + fetch_line;
                } else if (client == CLIENT_USER) {
                    int waits = p->user_yields && item_side->active != NONE && item_side->issued < BLOCK_LINES;
                    if (loader_wants(user_side, p->loader_lines, tiles_begun) && !waits)
                        line = user_side->first_line[user_side->active] + user_side->issued;
                } else if (client == CLIENT_ITEM) {
                    if (loader_wants(item_side, p->loader_lines, tiles_begun))
                        line = item_side->first_line[item_side->active] + item_side->issued;
                } else if (client == CLIENT_HOST) {
                    if (host_frame != NONE && host_line < p->frame_lines) {
                        write = 1;
                        line = p->refresh_line + (host_frame * p->frame_lines + host_line) % p->refresh_lines;
                    }
                } else if (ckpt_done < ckpt_tail && ckpt_issued < p->checkpoint_lines) {
                    write = 1;
                    line = p->checkpoint_line + ckpt_done * CHECKPOINT_SLOT_LINES + ckpt_issued;
                }
                if (line != NONE) {
                    request_line[client] = line;
                    request_write[client] = write;
                    request_seen[client] = cycle + 1;
                }
            }

            /* grant each channel: urgent clients first, round robin after the last */
            int user_urgent = user_side->active != NONE && user_side->load_tile[user_side->active] == head_tile;
            int64_t number;
            for (number = 0; number < 2; number++) {
                channel_t *ch = &channels[number];
                if (cycle < ch->open_at)
                    continue;
                int64_t chosen = NONE;
                int urgent_only;
                for (urgent_only = 1; urgent_only >= 0 && chosen == NONE; urgent_only--) {
                    int64_t first = NONE, above = NONE;
                    for (client = 0; client < CLIENTS; client++) {
                        if (request_seen[client] == NONE || request_seen[client] > cycle ||
                            (request_line[client] & 1) != number)
                            continue;
                        if (urgent_only && !(client == CLIENT_ITEM || (client == CLIENT_USER && user_urgent)))
                            continue;
                        if (first == NONE)
                            first = client;
                        if (above == NONE && client > ch->last)
                            above = client;
                    }
                    chosen = above != NONE ? above : first;
                }
                if (chosen == NONE)
                    continue;
                client = chosen;
                int64_t accept = cycle + 1, last_beat = 0, value = 0;
                ch->last = client;
                p->grants[client]++;
                request_seen[client] = NONE;
                if (request_write[client]) {
                    int64_t first, period, step;
                    if (client == CLIENT_HOST) {
                        first = p->host_first_beat;
                        period = p->host_beat_cycles;
                        step = p->host_next_request;
                    } else if (ckpt_issued < p->checkpoint_lines - 1) {
                        first = p->checkpoint_first_beat;
                        period = p->checkpoint_beat_cycles;
                        step = 1;
                    } else {
                        first = period = step = 1;
                    }
                    last_beat = accept + first + (WORDS_PER_LINE - 1) * period;
                    ch->open_at = last_beat + 1;
                    client_ready[client] = last_beat + step;
                } else {
                    ch->open_at = accept + 1;
                    client_ready[client] = accept + p->read_next_request;
                }
                if (client == CLIENT_TABLE) {
                    table_state = 1;
                } else if (client == CLIENT_EDGE) {
                    value = p->tile_count[fetch_tile] - fetch_line * EDGES_PER_LINE;
                    if (value > EDGES_PER_LINE)
                        value = EDGES_PER_LINE;
                    value |= (p->tile_first_entry[fetch_tile] + fetch_line * EDGES_PER_LINE) << 5;
                    if (fetch_line == 0)
                        tiles_begun++;
                    fetch_line++;
                    fetch_inflight++;
                    if (fetch_line == total_lines[fetch_tile]) {
                        fetch_tile++;
                        fetch_line = 0;
                    }
                } else if (client == CLIENT_ITEM || client == CLIENT_USER) {
                    loader_t *s = client == CLIENT_ITEM ? item_side : user_side;
                    s->issued++;
                    s->inflight++;
                } else if (client == CLIENT_HOST) {
                    host_line++;
                    host_outstanding++;
                } else {
                    ckpt_issued++;
                }
                if (ch->fifo_count == RING) {
                    status = 2;
                    break;
                }
                request_t *e = &ch->fifo[(ch->fifo_head + ch->fifo_count++) % RING];
                e->client = client;
                e->line = request_line[client] >> 1;
                e->write = request_write[client];
                e->command = sdr_after(accept + p->request_registers) + p->request_crossing;
                e->beats = sdr_after(last_beat + p->request_registers) + p->request_crossing;
                e->value = value;
            }
            if (status)
                break;

            /* run the command rounds that start in this core cycle */
            int64_t end = sdr_after(cycle + 1);
            while (ROUND * next_round < end) {
                for (number = 0; number < 2; number++)
                    if (channel_step(p, &channels[number], next_round))
                        status = 2;
                next_round++;
            }
            if (status)
                break;
        }

        cycle++;
    }

    p->cycles = cycle;
    p->trace_len = trace_len;
    free(tile_started);
    free(total_lines);
    free(result_count);
    free(result_flags);
    free(channels);
    free(queue_rows);
    free(queue_order);
    return status;
}
