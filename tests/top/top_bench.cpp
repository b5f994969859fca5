#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "svdpi.h"

#include "checker.h"
#include "event_generator.h"
#include "gem_board.h"
#include "tmb_model.h"

namespace {

constexpr int lanes = 32;
constexpr int orbit = 3564;
constexpr double crossing_ps = 1.0e6 / 40.079;
constexpr double bit_ps = crossing_ps / 12.0;
constexpr double cycle_ps = crossing_ps / 3.0;
constexpr double skew_limit_ps = 8300.0;      // just inside one clk120 cycle
constexpr int latency_limit = 12;             // crossings
constexpr double buffer_delays_ps = 2950.0;   // LVDS input and ODDRX1F to pin, not in the cell models
constexpr int retrain_limit = 1000;
constexpr int move_reach = 5;                 // crossings after a read move judged by the move rules

enum Mode { quiet = 0, traffic = 1, markers = 2 };
enum Fault { none = 0, bad_word = 1, silent = 2 };
enum Cause { link_loss = 0, side_reset = 1, causes = 2 };
const char* const cause_names[causes] = {"a link loss", "a side reset"};

// WORD ENCODING
// Written from the lane word table, and compared with the model's encoder.
unsigned parity(unsigned value)
{
    value ^= value >> 8;
    value ^= value >> 4;
    value ^= value >> 2;
    value ^= value >> 1;
    return value & 1;
}

uint16_t encode_word(unsigned bx2, unsigned triads)
{
    unsigned word = (2u << 10) | ((bx2 & 3) << 8) | ((triads & 0x3F) << 2);
    word |= parity(word & 0xAA8) << 1;
    word |= parity(word & 0x554);
    return static_cast<uint16_t>(word);
}

struct SentCrossing {
    std::array<uint16_t, lanes> word{};
    std::array<uint8_t, lanes> fault{};
};

struct Expected {
    double lanes_valid_ps = 0;
    std::array<uint32_t, 2> primitive{};
    bool compared = false;
    bool presented = true;              // false for a crossing a read move left without lanes_valid
    std::vector<uint32_t> candidates;   // kept only once a read move is expected
    std::array<uint32_t, 2> got{};
};

struct ReadMove {
    int cycles;
    int64_t last_old;
    int64_t first_new;
    bool judged;
};

struct Track {
    int64_t start;          // crossing of the start bits as asked
    int key;
    int template_index;
    int late_mask;
    std::string label;
    bool seen = false;
    bool required = true;       // false for pairs, which the model alone judges
    bool absent = false;        // fewer layers in the chamber than the threshold
    int64_t first_start = -1;   // start bits as sent, after any wait for a busy stream
    int64_t last_start = -1;
};

struct LaneState {
    bool uncertain = false;     // lost or retraining, lane_used taken from the design
    bool dropped = true;        // lane_used seen low since the loss began
    int64_t first_bad = -1;     // crossing of the first bad word of the current loss
    double first_bad_ps = 0;
    int bad_run = 0;
    int cause = link_loss;
};

// BENCH
class TopBench {
public:
    TopBench(const std::string& name, uint64_t seed)
        : checker(name), random_(seed), generator_(seed)
    {
        tmb::GeneratorConfig config;
        config.track_rate = 0.8;
        config.background_density = 1.0;
        config.late_fraction = 0.05;
        config.scattering = 0.3;
        generator_.set_config(config);

        // Lane skew across the whole limit, with the earliest and latest lanes
        // placed on different boards and sides.
        for (int l = 0; l < lanes; ++l)
            skew_[l] = skew_limit_ps * (0.05 + 0.9 * random_.below(1000) / 1000.0);
        skew_[earliest] = 0.0;
        skew_[latest] = skew_limit_ps;
    }

    Checker checker;
    static constexpr int earliest = 5;
    static constexpr int latest = 26;

    // CONFIGURATION
    void set_phase(double phase_ps) { global_phase_ps_ = phase_ps; }
    void set_drift(double amplitude_ps) { drift_ps_ = amplitude_ps; }

    // The lanes keep their order and the earliest and latest lanes, with the
    // spread narrowed from the skew limit.
    void set_skew(double spread_ps) { skew_scale_ = spread_ps / skew_limit_ps; }
    void set_orbit_zero(int64_t crossing) { orbit_zero_ = crossing; }
    int64_t orbit_zero() const { return orbit_zero_; }

    double lane_offset(int lane, int64_t crossing) const
    {
        double drift = drift_ps_ * std::sin(2.0 * M_PI * (crossing + 97 * lane) / 1500.0);
        return global_phase_ps_ + skew_scale_ * skew_[lane] + drift;
    }

    double word_start(int64_t crossing, int lane) const
    {
        return crossing * crossing_ps + lane_offset(lane, crossing);
    }

    // STIMULUS
    unsigned fe_bx(int64_t crossing) const { return static_cast<unsigned>(((crossing - orbit_zero_) % orbit + orbit) % orbit); }

    int word(int64_t crossing, int lane)
    {
        while (generated_ <= crossing)
            generate(generated_++);
        auto found = sent_.find(crossing);
        if (found == sent_.end())
            return 0x1000;
        const SentCrossing& s = found->second;
        return s.fault[lane] == silent ? 0x1000 : s.word[lane];
    }

    void set_mode(int mode) { mode_ = mode; }

    void add_track(int64_t start, int key, int template_index, int late_mask, const std::string& label)
    {
        int id = static_cast<int>(tracks_.size());
        tracks_.push_back({start, key, template_index, late_mask, label});

        // A track near the chamber edge loses the layers whose half-strip
        // lies outside it. Below the threshold it must give no primitive.
        int inside = 0;
        for (int layer = 0; layer < tmb::cathode_layers; ++layer) {
            int h = key + tmb::template_centres[template_index][layer];
            if (h >= 0 && h <= 127)
                ++inside;
        }
        if (inside < static_cast<int>(settings_.threshold)) {
            tracks_.back().required = false;
            tracks_.back().absent = true;
            checker.note("%s: %d layers in the chamber, below the threshold %u, no primitive expected", label.c_str(),
                         inside, settings_.threshold);
        }

        for (int layer = 0; layer < tmb::cathode_layers; ++layer) {
            int h = key + tmb::template_centres[template_index][layer];
            if (h < 0 || h > 127)
                continue;
            int64_t begin = start + (((late_mask >> layer) & 1) ? 1 : 0);
            triads_[h / 4][layer].push_back({begin, (h % 4) / 2, h % 2, id});
        }
    }

    void last_track_optional() { tracks_.back().required = false; }

    void add_hit(int64_t start, int layer, int h)
    {
        triads_[h / 4][layer].push_back({start, (h % 4) / 2, h % 2, -1});
    }

    void add_fault(int lane, int64_t first, int64_t last, int kind)
    {
        faults_.push_back({lane, first, last, kind});
    }

    void forbid_keys(int low, int high, int64_t from, int64_t to) { forbidden_.push_back({low, high, from, to}); }
    void mark_lost_next(uint32_t mask) { lost_next_ |= mask; }
    int64_t last_lanes_valid() const { return mapped_ ? last_lanes_valid_ : -1; }

    // OBSERVATION
    void lanes_valid(double time_ps, const uint32_t* words, uint32_t used)
    {
        int64_t n;
        if (core_reset_ps_ >= 0 && first_used_ps_ < 0 && used != 0)
            first_used_ps_ = time_ps;
        if (!mapped_) {
            n = match(words, used);
            if (n < 0)
                return;
            mapped_ = true;
            checker.note("lanes_valid at %.0f ps carries crossing %lld", time_ps, static_cast<long long>(n));
        } else {
            n = last_lanes_valid_ + 1;
            double step = time_ps - last_lanes_valid_ps_;
            if (move_pending_ && std::fabs(step - crossing_ps) >= 100.0)
                n = read_moved(time_ps, step);
            else
                checker.check(std::fabs(step - crossing_ps) < 100.0, "lanes_valid %.0f ps after the previous one", step);
        }
        last_lanes_valid_ = n;
        last_lanes_valid_ps_ = time_ps;
        lanes_valid_time_[n] = time_ps;

        auto found = sent_.find(n);
        if (found == sent_.end()) {
            checker.check(false, "lanes_valid for crossing %lld, which was never sent", static_cast<long long>(n));
            return;
        }
        const SentCrossing& s = found->second;

        uint32_t lane_used = 0;
        for (int l = 0; l < lanes; ++l)
            if (((lost_next_ >> l) & 1) && !lane_state_[l].uncertain) {
                lane_state_[l].uncertain = true;
                lane_state_[l].dropped = false;
                lane_state_[l].first_bad = n;
                lane_state_[l].first_bad_ps = time_ps;
                lane_state_[l].cause = side_reset;
            }
        lost_next_ = 0;
        for (int l = 0; l < lanes; ++l) {
            bool observed = (used >> l) & 1;
            LaneState& state = lane_state_[l];
            bool faulted = s.fault[l] != none;

            if (observed) {
                uint32_t got = get_field(words, 12 * l, 12);
                checker.check(got == s.word[l], "crossing %lld lane %d used with word %03x, sent %03x",
                              static_cast<long long>(n), l, got, s.word[l]);
            }
            if (faulted) {
                if (state.bad_run == 0) {
                    state.first_bad = n;
                    state.first_bad_ps = word_start(n, l);
                }
                ++state.bad_run;
                if (state.bad_run >= 2)
                    state.uncertain = true;
                checker.check(!observed, "crossing %lld lane %d used a bad word", static_cast<long long>(n), l);
            } else {
                if (state.bad_run == 1 && !state.uncertain)
                    state.bad_run = 0;
                if (state.uncertain && !observed)
                    state.dropped = true;
                if (state.uncertain && observed && state.dropped) {
                    int64_t crossings = n - state.first_bad;
                    retrain_.push_back({l, crossings, (time_ps - state.first_bad_ps) / crossing_ps, state.cause});
                    checker.note("lane %d back in the image in crossing %lld, %lld crossings after %s",
                                 l, static_cast<long long>(n), static_cast<long long>(crossings),
                                 cause_names[state.cause]);
                    checker.check(crossings <= retrain_limit, "lane %d took %lld crossings to return, limit %d", l,
                                  static_cast<long long>(crossings), retrain_limit);
                    state = LaneState();
                }
            }

            bool expected = !faulted && !((settings_.mask >> l) & 1) && !state.uncertain;
            if (state.uncertain || faulted)
                expected = observed && !faulted;
            else if (model_on_)
                checker.check(observed == expected, "crossing %lld lane %d: lane_used %d, expected %d",
                              static_cast<long long>(n), l, observed, expected);
            if (expected)
                lane_used |= 1u << l;
        }

        if (model_on_)
            model_crossing(n, time_ps, s.word, lane_used, true);
    }

    void model_crossing(int64_t n, double time_ps, const std::array<uint16_t, lanes>& words, uint32_t lane_used,
                        bool presented)
    {
        tmb::CrossingInput input;
        input.lane_words = words;
        input.lane_used = lane_used;
        gem_board_fill(n, time_ps, input, model_);
        model_.set_weights(settings_.weights);
        model_.set_threshold(settings_.threshold);
        model_.set_stretch(settings_.stretch);
        Expected e;
        e.lanes_valid_ps = time_ps;
        e.presented = presented;
        tmb::CrossingOutput output;
        if (presented) {
            output = model_.step(input);
            e.primitive = output.primitive;
        } else {
            model_.skip(input);
        }
        if (!moves_.empty() && presented)
            e.candidates = candidates(output);
        expected_[n] = e;
        keep_near_move(n);
    }

    // READ PHASE MOVES
    // Every key of a crossing's own image that passes the ghost cancel and
    // the threshold, as the primitive it would give. Dead time is left out,
    // because around a move it depends on which crossings were sent.
    std::vector<uint32_t> candidates(const tmb::CrossingOutput& output) const
    {
        std::vector<uint32_t> words;
        std::array<bool, tmb::half_strips> cancelled = tmb::ghost_cancel(output.scores);
        for (int key = 0; key < tmb::half_strips; ++key) {
            const tmb::KeyScore& score = output.scores[key];
            if (cancelled[key] || score.count < model_.threshold())
                continue;
            tmb::Winner winner{true, key, score.template_index, score.rank, score.count};
            words.push_back(tmb::make_primitive(winner, output.image, model_.tables()));
        }
        return words;
    }

    // A write of 0x012 moves lanes_valid by the given number of cycles,
    // negative for an earlier read. The crossing that follows the move is
    // found from the spacing, so a crossing that is never presented is
    // still counted. The model steps its triad decoder and hit stretch
    // through such a crossing and does not score it, as the design does.
    void expect_read_move(int cycles)
    {
        move_pending_ = true;
        moves_.push_back({cycles, -1, -1, false});
    }

    int64_t read_moved(double time_ps, double step)
    {
        ReadMove& move = moves_.back();
        move_pending_ = false;
        double adjusted = step - move.cycles * cycle_ps;
        int64_t crossings = std::llround(adjusted / crossing_ps);
        bool fits = crossings >= 1 && crossings <= 2 && std::fabs(adjusted - crossings * crossing_ps) < 100.0;
        checker.check(fits, "lanes_valid %.0f ps after the previous one, a read moved by %d cycles", step, move.cycles);
        if (!fits)
            crossings = 1;
        move.last_old = last_lanes_valid_;
        move.first_new = last_lanes_valid_ + crossings;
        checker.note("read moved by %d cycles: crossing %lld is the last at the old phase, %lld the first at the new one",
                     move.cycles, static_cast<long long>(move.last_old), static_cast<long long>(move.first_new));
        keep_near_move(move.last_old);
        for (int64_t skipped = move.last_old + 1; skipped < move.first_new; ++skipped) {
            checker.note("crossing %lld has no lanes_valid", static_cast<long long>(skipped));
            auto found = sent_.find(skipped);
            if (model_on_ && found != sent_.end())
                model_crossing(skipped, last_lanes_valid_ps_ + crossing_ps, found->second.word, ideal_used(found->second),
                               false);
        }
        return move.first_new;
    }

    uint32_t ideal_used(const SentCrossing& s) const
    {
        uint32_t used = 0;
        for (int l = 0; l < lanes; ++l)
            if (s.fault[l] == none && !((settings_.mask >> l) & 1) && !lane_state_[l].uncertain)
                used |= 1u << l;
        return used;
    }

    bool near_move(int64_t n) const
    {
        for (const ReadMove& move : moves_)
            if (move.first_new >= 0 && n >= move.last_old && n <= move.first_new + move_reach)
                return true;
        return false;
    }

    void keep_near_move(int64_t n)
    {
        auto found = expected_.find(n);
        if (found != expected_.end() && near_move(n))
            around_move_[n] = found->second;
    }

    // At most one crossing of each move may go without an output crossing.
    // What the crossings around the move send is compared exactly with the
    // model in primitive(). Returns the number of moves judged.
    int judge_moves()
    {
        int judged = 0;
        for (ReadMove& move : moves_) {
            if (move.judged || move.first_new < 0)
                continue;
            int64_t last = move.first_new + move_reach;
            auto end = around_move_.find(last);
            if (end == around_move_.end() ||
                last_output_ps_ < end->second.lanes_valid_ps + output_delay_ps_ + 2.0 * crossing_ps)
                continue;
            move.judged = true;
            ++judged;
            int unsent = 0;
            std::string text;
            for (int64_t n = move.last_old; n <= last; ++n) {
                auto found = around_move_.find(n);
                if (found == around_move_.end()) {
                    checker.check(false, "crossing %lld near a read move was not modelled", static_cast<long long>(n));
                    continue;
                }
                const Expected& e = found->second;
                if (!e.compared)
                    ++unsent;
                char line[96];
                std::snprintf(line, sizeof line, " %lld:%s%08x/%08x", static_cast<long long>(n),
                              e.presented ? "" : "(no lanes_valid)", e.got[0], e.got[1]);
                text += line;
            }
            checker.note("read moved by %d cycles after crossing %lld, pins%s, %d crossings without output", move.cycles,
                         static_cast<long long>(move.last_old), text.c_str(), unsent);
            checker.check(unsent <= 1, "read moved by %d cycles after crossing %lld: %d crossings without output, at most one allowed",
                          move.cycles, static_cast<long long>(move.last_old), unsent);
        }
        return judged;
    }

    // A crossing skipped after an earlier read still steps the triad
    // decoder, so its words must be those sent for the crossing after the
    // last one presented.
    void lanes_skipped(const uint32_t* words, uint32_t used)
    {
        if (!mapped_ || !move_pending_)
            return;
        int64_t n = last_lanes_valid_ + 1;
        auto found = sent_.find(n);
        if (found == sent_.end()) {
            checker.check(false, "skipped crossing %lld was never sent", static_cast<long long>(n));
            return;
        }
        int wrong = 0;
        int first = -1;
        for (int l = 0; l < lanes; ++l)
            if (((used >> l) & 1) && get_field(words, 12 * l, 12) != found->second.word[l]) {
                ++wrong;
                if (first < 0)
                    first = l;
            }
        if (first >= 0)
            checker.check(false, "skipped crossing %lld: %d used lanes differ from the words sent, lane %d read %03x, sent %03x",
                          static_cast<long long>(n), wrong, first, get_field(words, 12 * first, 12),
                          found->second.word[first]);
        else
            checker.check(used != 0, "skipped crossing %lld uses no lane", static_cast<long long>(n));
        ++skipped_checked_;
    }

    int skipped_checked() const { return skipped_checked_; }

    int moves_seen() const
    {
        int count = 0;
        for (const ReadMove& move : moves_)
            count += move.first_new >= 0;
        return count;
    }

    bool output_of(int64_t n, int index, uint32_t& word) const
    {
        auto found = outputs_.find(n);
        if (found == outputs_.end())
            return false;
        word = found->second[index & 1];
        return true;
    }

    void bus_write(uint32_t address, uint32_t data)
    {
        if (address == 0x010)
            settings_.weights = data;
        else if (address == 0x011) {
            settings_.threshold = data & 0xF;
            settings_.stretch = (data >> 4) & 7;
        } else if (address == 0x013)
            settings_.mask = data;
        else if (address >= 0x20000 && address < 0x30000)
            model_.set_lut_entry((address >> 11) & 0x1F, address & 0x7FF, data & 0x3FFFF);
    }

    void primitive(double first_half_ps, uint32_t first, uint32_t second)
    {
        ++output_crossings_;
        if (core_reset_ps_ >= 0 &&
            (first_used_ps_ < 0 || first_half_ps < first_used_ps_ + std::max(output_delay_ps_, 0.0) - 1000.0))
            checker.check(first == 0 && second == 0,
                          "primitives %08x %08x at %.0f ps, after the core reset and before any lane word was used",
                          first, second, first_half_ps);
        for (uint32_t word : {first, second}) {
            if (word >> 31)
                checker.check(tmb::check_primitive(word), "primitive %08x at %.0f ps has a wrong check", word,
                              first_half_ps);
            else
                checker.check(word == 0, "invalid primitive %08x at %.0f ps is not all zeros", word, first_half_ps);
        }

        // calibration: the first valid primitive after the calibration track
        if (calibration_.active && !calibration_.found && (first >> 31) &&
            std::abs(static_cast<int>(tmb::unpack_primitive(first).key) - calibration_.track.key) <= 1) {
            calibration_.found = true;
            calibration_.first_half_ps = first_half_ps;
            calibration_.primitive = first;
            auto lv = lanes_valid_time_.find(calibration_.track.start + 2);
            calibration_.lanes_valid_ps = lv == lanes_valid_time_.end() ? -1 : lv->second;
        }

        if (output_delay_ps_ < 0 || !model_on_)
            return;

        // Find the crossing whose lanes_valid lies the output delay earlier.
        int64_t n = -1;
        for (auto it = expected_.begin(); it != expected_.end(); ++it)
            if (it->second.presented && std::fabs(it->second.lanes_valid_ps + output_delay_ps_ - first_half_ps) < 1000.0) {
                n = it->first;
                break;
            }
        if (n < 0) {
            bool early = expected_.empty() || first_half_ps < expected_.begin()->second.lanes_valid_ps + output_delay_ps_;
            if (!early)
                checker.check(first == 0 && second == 0,
                              "primitives %08x %08x at %.0f ps belong to no modelled crossing", first, second,
                              first_half_ps);
            return;
        }

        Expected& e = expected_[n];
        e.compared = true;
        ++compared_;
        std::array<uint32_t, 2> got = {first, second};
        e.got = got;
        outputs_[n] = got;
        while (outputs_.size() > 512)
            outputs_.erase(outputs_.begin());
        if (near_move(n)) {
            keep_near_move(n);
            for (int p = 0; p < 2; ++p)
                checker.check(got[p] == 0 || std::find(e.candidates.begin(), e.candidates.end(), got[p]) != e.candidates.end(),
                              "crossing %lld near a read move, primitive %d: %08x is no candidate of its own image (%s)",
                              static_cast<long long>(n), p, got[p], describe(got[p], e.primitive[p]).c_str());
            checker.check(got[0] == 0 || got[0] != got[1], "crossing %lld near a read move sends %08x twice",
                          static_cast<long long>(n), got[0]);
            for (int p = 0; p < 2; ++p)
                checker.check(got[p] == e.primitive[p], "crossing %lld near a read move, primitive %d: %08x, model %08x (%s)",
                              static_cast<long long>(n), p, got[p], e.primitive[p], describe(got[p], e.primitive[p]).c_str());
        } else {
            for (int p = 0; p < 2; ++p)
                checker.check(got[p] == e.primitive[p], "crossing %lld primitive %d: %08x, model %08x (%s)",
                              static_cast<long long>(n), p, got[p], e.primitive[p], describe(got[p], e.primitive[p]).c_str());
        }
        if (first)
            ++valid_compared_;
        for (const Forbidden& f : forbidden_)
            if (n >= f.from && n <= f.to)
                for (uint32_t word : got) {
                    tmb::PrimitiveFields fields = tmb::unpack_primitive(word);
                    checker.check(!fields.valid || static_cast<int>(fields.key) < f.low ||
                                      static_cast<int>(fields.key) > f.high,
                                  "crossing %lld: primitive at key %u, where no track may fire", static_cast<long long>(n),
                                  fields.key);
                }

        // directed tracks: latency at the pins
        for (Track& track : tracks_) {
            if (track.seen || track.first_start < 0 || n < track.first_start + 2 || n > track.last_start + 2)
                continue;
            for (uint32_t word : got) {
                tmb::PrimitiveFields fields = tmb::unpack_primitive(word);
                if (!fields.valid || std::abs(static_cast<int>(fields.key) - track.key) > 1)
                    continue;
                track.seen = true;
                record_latency(track, n - 2, first_half_ps);
                break;
            }
        }

        // Drop old entries, keeping every one not yet compared in view.
        while (expected_.size() > 64) {
            if (!expected_.begin()->second.compared && !near_move(expected_.begin()->first))
                checker.check(false, "crossing %lld never reached the output", static_cast<long long>(expected_.begin()->first));
            expected_.erase(expected_.begin());
        }
    }

    // CALIBRATION
    void start_calibration(int64_t start, int key)
    {
        calibration_ = Calibration();
        calibration_.active = true;
        calibration_.track = {start, key, 0, 0, "calibration"};
        add_track(start, key, 0, 0, "calibration");
        tracks_.back().seen = true;
    }

    // Latency from the earliest lane, or a negative value without a primitive.
    double calibration_latency()
    {
        calibration_.active = false;
        if (!calibration_.found)
            return -1.0;
        tmb::PrimitiveFields fields = tmb::unpack_primitive(calibration_.primitive);
        checker.check(static_cast<int>(fields.key) == calibration_.track.key && fields.count == 6,
                      "calibration primitive key %u count %u, expected key %d count 6", fields.key, fields.count,
                      calibration_.track.key);
        return calibration_.first_half_ps - word_start(calibration_.track.start, earliest);
    }

    double calibration_output_delay() const
    {
        if (!calibration_.found || calibration_.lanes_valid_ps < 0)
            return -1.0;
        return calibration_.first_half_ps - calibration_.lanes_valid_ps;
    }

    void set_output_delay(double ps) { output_delay_ps_ = ps; }
    double output_delay() const { return output_delay_ps_; }

    void remap()
    {
        mapped_ = false;
        lanes_valid_time_.clear();
    }

    bool mapped() const { return mapped_; }

    void model_on(bool on)
    {
        if (on && !model_on_) {
            model_.reset();
            expected_.clear();
        }
        if (!on) {
            for (auto& entry : expected_)
                if (!entry.second.compared && !near_move(entry.first) &&
                    entry.second.lanes_valid_ps + output_delay_ps_ < last_output_ps_)
                    checker.check(false, "crossing %lld never reached the output", static_cast<long long>(entry.first));
            expected_.clear();
        }
        model_on_ = on;
        for (auto& state : lane_state_)
            if (on)
                state = LaneState();
    }

    void note_output_time(double ps) { last_output_ps_ = ps; }

    // rst120 clears the valid pipeline, so a crossing whose primitive was
    // not yet at the pins when the reset rose never reaches them. A primitive
    // is taken at the end of its second half, so a crossing is allowed after
    // the start of its first half. Until a lane word is used again every
    // primitive must be empty.
    void core_reset(double time_ps)
    {
        int cleared = 0;
        for (auto it = expected_.begin(); it != expected_.end();) {
            bool in_flight = it->second.lanes_valid_ps + output_delay_ps_ + crossing_ps > time_ps;
            if (!it->second.compared && in_flight) {
                it = expected_.erase(it);
                ++cleared;
            } else {
                ++it;
            }
        }
        if (cleared)
            checker.note("%d crossings in flight at the core reset are cleared", cleared);
        core_reset_ps_ = time_ps;
        first_used_ps_ = -1;
    }

    // LATENCY BOOKKEEPING
    // The requirement counts from the first bit of a triad, which is its
    // start bit, and the triads are those completed in the firing crossing.
    // Layer L sends its start bit as bit 2+L, 9-L bit times into the word.
    // The early and late figures are those of a layer 5 triad, the earliest
    // bit of a crossing, on the earliest and the latest lane.
    double start_bit(int64_t crossing, int lane, int layer) const
    {
        return word_start(crossing, lane) + (9 - layer) * bit_ps;
    }

    void record_latency(const Track& track, int64_t start, double first_half_ps)
    {
        double own = 0.0;
        for (int layer = 0; layer < tmb::cathode_layers; ++layer) {
            int h = track.key + tmb::template_centres[track.template_index][layer];
            int64_t sent = track.first_start + ((track.late_mask >> layer) & 1);
            if (h < 0 || h > 127 || sent != start)
                continue;
            own = std::max(own, first_half_ps - start_bit(sent, h / 4, layer));
        }
        double early = first_half_ps - start_bit(start, earliest, tmb::cathode_layers - 1);
        double late = first_half_ps - start_bit(start, latest, tmb::cathode_layers - 1);
        latency_early_.push_back(early);
        latency_late_.push_back(late);
        checker.note("%s: key %d, latency %.2f ns from its own first triad bit, %.2f ns from lane %d, %.2f ns from lane %d",
                     track.label.c_str(), track.key, own / 1000.0, early / 1000.0, earliest, late / 1000.0, latest);

        // The simulated pins have no buffer delays, so the device figures are
        // added before the check.
        double worst = std::max(own, early) + buffer_delays_ps;
        checker.check(worst <= latency_limit * crossing_ps,
                      "%s: latency %.2f ns with the buffer delays, over %d crossings (%.2f ns)", track.label.c_str(),
                      worst / 1000.0, latency_limit, latency_limit * crossing_ps / 1000.0);
    }

    void check_tracks_seen()
    {
        for (const Track& track : tracks_) {
            checker.check(track.seen || !track.required, "%s (key %d, start crossing %lld) gave no primitive", track.label.c_str(),
                          track.key, static_cast<long long>(track.start));
            checker.check(!(track.seen && track.absent), "%s (key %d, start crossing %lld) gave a primitive below the threshold",
                          track.label.c_str(), track.key, static_cast<long long>(track.start));
        }
    }

    double latency_early() const { return latency_early_.empty() ? -1 : latency_early_.back(); }
    double latency_late() const { return latency_late_.empty() ? -1 : latency_late_.back(); }

    void summary()
    {
        checker.note("%llu output crossings, %llu compared with the model, %llu of them with a primitive",
                     static_cast<unsigned long long>(output_crossings_), static_cast<unsigned long long>(compared_),
                     static_cast<unsigned long long>(valid_compared_));
        if (!latency_early_.empty()) {
            auto span = std::minmax_element(latency_early_.begin(), latency_early_.end());
            checker.note("latency from lane %d: %.2f to %.2f ns, from lane %d: %.2f to %.2f ns", earliest,
                         *span.first / 1000.0, *span.second / 1000.0, latest,
                         *std::min_element(latency_late_.begin(), latency_late_.end()) / 1000.0,
                         *std::max_element(latency_late_.begin(), latency_late_.end()) / 1000.0);
        }
        for (auto& r : retrain_)
            checker.note("retrain of lane %d after %s: %lld crossings (%.1f by time)", r.lane, cause_names[r.cause],
                         static_cast<long long>(r.crossings), r.by_time);
        for (int cause = 0; cause < causes; ++cause) {
            const Retrain* worst = worst_retrain(cause);
            if (worst)
                checker.note("worst retrain after %s: %lld crossings, lane %d, limit %d", cause_names[cause],
                             static_cast<long long>(worst->crossings), worst->lane, retrain_limit);
        }
        checker.note("model third-key cases %llu", static_cast<unsigned long long>(model_.selector().counters().third_key_cases));
    }

    uint64_t compared() const { return compared_; }
    int retrain_count() const { return static_cast<int>(retrain_.size()); }
    bool lane_uncertain(int lane) const { return lane_state_[lane].uncertain; }

    int64_t worst_retrain_crossings(int cause) const
    {
        const Retrain* worst = worst_retrain(cause);
        return worst ? worst->crossings : -1;
    }

private:
    struct Triad {
        int64_t start;
        int strip;
        int half;
        int track;
    };
    struct Stream {
        int position = 0;
        Triad current{};
    };
    struct FaultWindow {
        int lane;
        int64_t first;
        int64_t last;
        int kind;
    };
    struct Retrain {
        int lane;
        int64_t crossings;
        double by_time;
        int cause;
    };

    const Retrain* worst_retrain(int cause) const
    {
        const Retrain* worst = nullptr;
        for (const Retrain& r : retrain_)
            if (r.cause == cause && (!worst || r.crossings > worst->crossings))
                worst = &r;
        return worst;
    }

    struct Calibration {
        bool active = false;
        bool found = false;
        Track track{};
        double first_half_ps = 0;
        double lanes_valid_ps = -1;
        uint32_t primitive = 0;
    };
    struct Forbidden {
        int low;
        int high;
        int64_t from;
        int64_t to;
    };
    struct Settings {
        uint32_t weights = 0x11111111;
        unsigned threshold = 5;
        unsigned stretch = 3;
        uint32_t mask = 0;
    };

    void generate(int64_t n)
    {
        SentCrossing s;
        std::array<unsigned, lanes> triads{};
        if (mode_ == traffic) {
            tmb::GeneratedCrossing g = generator_.next();
            for (int l = 0; l < lanes; ++l)
                triads[l] = (g.lane_words[l] >> 2) & 0x3F;
        } else if (mode_ == markers) {
            for (int l = 0; l < lanes; ++l)
                triads[l] = random_.below(64);
        }

        for (int l = 0; l < lanes; ++l)
            for (int layer = 0; layer < tmb::cathode_layers; ++layer) {
                Stream& stream = streams_[l][layer];
                auto& queue = triads_[l][layer];
                int bit = 0;
                if (stream.position == 1) {
                    bit = stream.current.strip;
                    stream.position = 2;
                } else if (stream.position == 2) {
                    bit = stream.current.half;
                    stream.position = 0;
                } else if (!queue.empty() && queue.front().start <= n) {
                    stream.current = queue.front();
                    queue.pop_front();
                    bit = 1;
                    stream.position = 1;
                    if (stream.current.track >= 0) {
                        Track& track = tracks_[stream.current.track];
                        if (track.first_start < 0)
                            track.first_start = n;
                        track.last_start = n;
                    }
                }
                if (bit)
                    triads[l] |= 1u << layer;
            }

        unsigned bx2 = fe_bx(n) & 3;
        for (int l = 0; l < lanes; ++l) {
            s.word[l] = encode_word(bx2, triads[l]);
            for (const FaultWindow& f : faults_)
                if (f.lane == l && n >= f.first && n <= f.last) {
                    s.fault[l] = static_cast<uint8_t>(f.kind);
                    if (f.kind == bad_word)
                        s.word[l] ^= 0x001;
                }
        }
        if (n % 64 == 0) {
            bool same = true;
            for (int l = 0; l < lanes; ++l)
                if (!s.fault[l] && s.word[l] != tmb::encode_lane_word(bx2, triads[l]))
                    same = false;
            checker.check(same, "crossing %lld: lane word encoding differs from the model's", static_cast<long long>(n));
        }
        sent_[n] = s;
        while (sent_.size() > 256)
            sent_.erase(sent_.begin());
    }

    // Find the sent crossing whose words all used lanes carry; it must be unique.
    int64_t match(const uint32_t* words, uint32_t used)
    {
        if (__builtin_popcount(used) < 8)
            return -1;
        int64_t found = -1;
        int matches = 0;
        for (auto& entry : sent_) {
            bool all = true;
            for (int l = 0; l < lanes && all; ++l)
                if ((used >> l) & 1)
                    all = get_field(words, 12 * l, 12) == entry.second.word[l];
            if (all) {
                found = entry.first;
                ++matches;
            }
        }
        return matches == 1 ? found : -1;
    }

    std::string describe(uint32_t got, uint32_t want)
    {
        auto text = [](uint32_t word) {
            if (!(word >> 31))
                return std::string("empty");
            tmb::PrimitiveFields f = tmb::unpack_primitive(word);
            char buffer[96];
            std::snprintf(buffer, sizeof buffer, "key %u t%u n%u pos %d bend %d", f.key, f.template_index, f.count,
                          f.position, f.bend);
            return std::string(buffer);
        };
        return "design " + text(got) + ", model " + text(want);
    }

    Random random_;
    tmb::EventGenerator generator_;
    tmb::TriggerModel model_;

    double global_phase_ps_ = 0;
    double drift_ps_ = 0;
    std::array<double, lanes> skew_{};
    double skew_scale_ = 1.0;
    int64_t orbit_zero_ = 0;

    int mode_ = quiet;
    int64_t generated_ = 0;
    std::map<int64_t, SentCrossing> sent_;
    std::array<std::array<std::deque<Triad>, tmb::cathode_layers>, lanes> triads_;
    std::array<std::array<Stream, tmb::cathode_layers>, lanes> streams_{};
    std::vector<FaultWindow> faults_;
    std::vector<Track> tracks_;
    std::vector<Forbidden> forbidden_;
    uint32_t lost_next_ = 0;

    bool mapped_ = false;
    int64_t last_lanes_valid_ = -1;
    double last_lanes_valid_ps_ = 0;
    std::map<int64_t, double> lanes_valid_time_;
    std::array<LaneState, lanes> lane_state_{};

    Settings settings_;
    bool model_on_ = false;
    std::map<int64_t, Expected> expected_;
    double output_delay_ps_ = -1;
    double last_output_ps_ = 0;
    double core_reset_ps_ = -1;
    double first_used_ps_ = -1;

    bool move_pending_ = false;
    int skipped_checked_ = 0;
    std::vector<ReadMove> moves_;
    std::map<int64_t, Expected> around_move_;
    std::map<int64_t, std::array<uint32_t, 2>> outputs_;

    Calibration calibration_;
    std::vector<double> latency_early_, latency_late_;
    std::vector<Retrain> retrain_;
    uint64_t output_crossings_ = 0, compared_ = 0, valid_compared_ = 0;
};

std::unique_ptr<TopBench> bench;

}  // namespace

// DPI FUNCTIONS
extern "C" {

void tb_init(const char* name, int seed)
{
    bench.reset(new TopBench(std::string("top.") + name, static_cast<uint64_t>(seed)));
}

double tb_crossing_ps() { return crossing_ps; }
double tb_bit_ps() { return bit_ps; }
void tb_set_phase(double ps) { bench->set_phase(ps); }
void tb_set_drift(double ps) { bench->set_drift(ps); }
void tb_set_skew(double ps) { bench->set_skew(ps); }
void tb_set_orbit_zero(long long crossing) { bench->set_orbit_zero(crossing); }
int tb_is_orbit_start(long long crossing) { return ((crossing - bench->orbit_zero()) % orbit + orbit) % orbit == 0; }
double tb_word_start(long long crossing, int lane) { return bench->word_start(crossing, lane); }
int tb_word(long long crossing, int lane) { return bench->word(crossing, lane); }
void tb_set_mode(int mode) { bench->set_mode(mode); }
void tb_add_track(long long start, int key, int template_index, int late_mask, const char* label)
{
    bench->add_track(start, key, template_index, late_mask, label);
}
void tb_add_pair_track(long long start, int key, int template_index, const char* label)
{
    bench->add_track(start, key, template_index, 0, label);
    bench->last_track_optional();
}
void tb_add_hit(long long start, int layer, int half_strip) { bench->add_hit(start, layer, half_strip); }
void tb_add_fault(int lane, long long first, long long last, int kind) { bench->add_fault(lane, first, last, kind); }
void tb_forbid_keys(int low, int high, long long from, long long to) { bench->forbid_keys(low, high, from, to); }
void tb_mark_lost_next(int mask) { bench->mark_lost_next(static_cast<uint32_t>(mask)); }
long long tb_last_lanes_valid() { return bench->last_lanes_valid(); }

void tb_lanes_valid(double time_ps, const svBitVecVal* words, int used)
{
    bench->lanes_valid(time_ps, reinterpret_cast<const uint32_t*>(words), static_cast<uint32_t>(used));
}
void tb_bus_write(int address, int data) { bench->bus_write(static_cast<uint32_t>(address), static_cast<uint32_t>(data)); }
void tb_primitive(double first_half_ps, int first, int second)
{
    bench->note_output_time(first_half_ps);
    bench->primitive(first_half_ps, static_cast<uint32_t>(first), static_cast<uint32_t>(second));
}

void tb_start_calibration(long long start, int key) { bench->start_calibration(start, key); }
double tb_calibration_latency() { return bench->calibration_latency(); }
double tb_calibration_output_delay() { return bench->calibration_output_delay(); }
void tb_set_output_delay(double ps) { bench->set_output_delay(ps); }
void tb_remap() { bench->remap(); }
int tb_mapped() { return bench->mapped(); }
void tb_model_on(int on) { bench->model_on(on != 0); }
void tb_check_tracks_seen() { bench->check_tracks_seen(); }
double tb_latency_early() { return bench->latency_early(); }
double tb_latency_late() { return bench->latency_late(); }
int tb_retrain_count() { return bench->retrain_count(); }
long long tb_worst_retrain(int cause) { return static_cast<long long>(bench->worst_retrain_crossings(cause)); }
void tb_core_reset(double time_ps) { bench->core_reset(time_ps); }
int tb_lane_uncertain(int lane) { return bench->lane_uncertain(lane); }
long long tb_compared() { return static_cast<long long>(bench->compared()); }
void tb_expect_read_move(int cycles) { bench->expect_read_move(cycles); }
int tb_judge_moves() { return bench->judge_moves(); }
int tb_moves_seen() { return bench->moves_seen(); }
void tb_lanes_skipped(const svBitVecVal* words, int used)
{
    bench->lanes_skipped(reinterpret_cast<const uint32_t*>(words), static_cast<uint32_t>(used));
}
int tb_skipped_checked() { return bench->skipped_checked(); }
int tb_output_of(long long crossing, int index, int* word)
{
    uint32_t value = 0;
    bool found = bench->output_of(crossing, index, value);
    *word = static_cast<int>(value);
    return found;
}

int tb_check(int ok, const char* message)
{
    bench->checker.check_always(ok != 0, message);
    return ok;
}
void tb_note(const char* message) { bench->checker.note("%s", message); }
void tb_abort(const char* message) { bench->checker.abort_run(message); }
int tb_finish()
{
    bench->summary();
    return bench->checker.finish();
}
}
